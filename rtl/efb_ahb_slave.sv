// AHB-Lite slave on fabric_clk, passing each register access to the core by request and acknowledge.
module efb_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // CROSSING TO THE CORE
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,       // core domain
  input  logic [31:0] read_data,         // core domain, held while acknowledge is high
  input  logic        answer_error,      // core domain, held while acknowledge is high
  input  logic        core_rst_n         // core domain, asserted at once, released on core_clk
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic       core_active;
  logic       transfer;
  logic       illegal;
  logic [9:0] phase_address;
  logic       phase_write;
  logic       raise;

  // SYNCHRONIZERS
  efb_sync u_ack_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The core's reset in the fabric domain, asserted at once and released two edges after the
  // core's release.
  efb_sync_clear u_core_sync (
    .clk   (fabric_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_active)
  );

  // ADDRESS PHASE
  assign transfer = hsel && htrans[1] && hready;
  assign illegal  = hsize != 3'd2 || haddr[1:0] != 2'd0;

  always_ff @(posedge fabric_clk) begin
    if (transfer && hreadyout) begin
      phase_address <= haddr[11:2];
      phase_write   <= hwrite;
    end
  end

  // REQUEST
  // A request stays up until its acknowledge is seen, through a fabric reset too, and the next
  // one rises only after that acknowledge has fallen, so an acknowledge always answers the request
  // that is up. The core's reset clears the request at once, as it clears the core's side of the
  // handshake, so that neither side keeps a part of a handshake that the other has lost.
  assign raise = fabric_rst_n && state == DATA && core_active && !request && !acknowledge_sync;

  always_ff @(posedge fabric_clk or negedge core_active) begin
    if (!core_active) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // HANDSHAKE
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          if (transfer && (illegal || !core_active)) begin
            state     <= ERROR1;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer) begin
            state     <= DATA;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        DATA: begin
          if (!core_active) begin
            state <= ERROR1;
            hresp <= 1'b1;
          end else if (raise) begin
            state <= WAIT;
          end
        end
        // A core in reset does not answer, so its reset is checked here. While STATUS.READY is 0
        // the core answers with an error itself.
        WAIT: begin
          if (!core_active || (acknowledge_sync && answer_error)) begin
            state <= ERROR1;
            hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR1: begin
          state     <= ERROR2;
          hreadyout <= 1'b1;
        end
        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end
      endcase
    end
  end

  // HELD REQUEST AND READ DATA
  always_ff @(posedge fabric_clk) begin
    if (raise) begin
      request_address <= phase_address;
      request_write   <= phase_write;
      request_wdata   <= hwdata;
    end
    if (state == WAIT && acknowledge_sync) begin
      hrdata <= read_data;
    end
  end

endmodule
