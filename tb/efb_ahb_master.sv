// AHB-Lite master issuing single transfers on the fabric clock.
module efb_ahb_master (
  input  logic        clk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        foreign_wait
);

  // REQUEST AND RESPONSE
  // The testbench fills in a request and sets request_pending; the
  // transfer starts at the next clock edge and clears it when done.
  bit          request_pending = 1'b0;
  bit          request_write   = 1'b0;
  bit [11:0]   request_address = '0;
  bit [31:0]   request_data    = '0;
  bit [2:0]    request_size    = 3'd2;
  bit [1:0]    request_trans   = 2'b10;
  bit [31:0]   response_data   = '0;
  bit          response_error  = 1'b0;
  bit          response_aborted = 1'b0;
  int          wait_states     = 0;   // of the last transfer
  int          protocol_errors = 0;
  int          idle_errors     = 0;   // HREADYOUT low or HRESP high outside a data phase
  bit          previous_error_cycle;

  // A transfer to another slave of the bus can go first, with its data phase stretched for
  // foreign_cycles. The bus HREADY is low then, and the request's address phase waits behind it.
  int          foreign_cycles  = 0;
  bit [31:0]   foreign_data    = 32'hBAD0_0BAD;
  int          foreign_errors  = 0;   // this slave not ready or in error while unselected

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
    foreign_wait = 1'b0;
    forever begin
      @(posedge clk);
      if (hresetn && (!hreadyout || hresp)) idle_errors++;
      if (request_pending) begin
        response_error = 1'b0;
        response_aborted = 1'b0;
        response_data = '0;
        wait_states = 0;
        previous_error_cycle = 1'b0;

        // write to another slave, whose data phase holds HREADY low
        if (foreign_cycles > 0) begin
          hsel   <= 1'b0;
          htrans <= 2'b10;
          haddr  <= ~request_address;
          hwrite <= 1'b1;
          hsize  <= 3'd2;
          @(posedge clk);
          foreign_wait <= 1'b1;
          hwdata <= foreign_data;
        end

        // address phase, extended while the previous data phase waits
        hsel   <= 1'b1;
        htrans <= request_trans;
        haddr  <= request_address;
        hwrite <= request_write;
        hsize  <= request_size;
        if (foreign_cycles > 0) begin
          repeat (foreign_cycles) begin
            @(posedge clk);
            if (!hreadyout || hresp) foreign_errors++;
          end
          foreign_wait <= 1'b0;
          foreign_cycles = 0;
        end
        do @(posedge clk); while (hresetn && !hready);
        if (hresetn && hresp) idle_errors++;

        // data phase
        hsel   <= 1'b0;
        htrans <= 2'b00;
        hwdata <= request_write ? request_data : 32'hDEAD_BEEF;
        if (!hresetn) response_aborted = 1'b1;

        // IDLE and BUSY have no data phase
        if (!request_trans[1]) begin
          request_pending = 1'b0;
          continue;
        end
        while (!response_aborted) begin
          @(posedge clk);
          if (!hresetn) response_aborted = 1'b1;
          else if (hready) break;
          else begin
            previous_error_cycle = hresp;
            wait_states++;
          end
        end

        if (!response_aborted) begin
          response_error = hresp;
          response_data = hrdata;

          // ERROR takes two cycles, the first with HREADYOUT low
          if (hresp && !previous_error_cycle) protocol_errors++;
        end
        request_pending = 1'b0;
      end
    end
  end

endmodule
