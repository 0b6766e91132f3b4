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
  input  logic        core_rst_n         // core domain, the synchronized core reset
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
  logic [1:0] settle;

  // SYNCHRONIZERS
  efb_sync u_ack_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  efb_sync u_core_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_active)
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

  // An acknowledge to a request that a reset cut short can still be on its way through the
  // synchronizer, so no request is raised in the first two cycles after the reset.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // HANDSHAKE
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request   <= 1'b0;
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
          end else if (!acknowledge_sync && settle[1]) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        // A core in reset does not answer, so its reset is checked here. While STATUS.READY is 0
        // the core answers with an error itself.
        WAIT: begin
          if (!core_active) begin
            state   <= ERROR1;
            hresp   <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync && answer_error) begin
            state   <= ERROR1;
            hresp   <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            request   <= 1'b0;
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
    if (state == DATA && core_active && !acknowledge_sync && settle[1]) begin
      request_address <= phase_address;
      request_write   <= phase_write;
      request_wdata   <= hwdata;
    end
    if (state == WAIT && acknowledge_sync) begin
      hrdata <= read_data;
    end
  end

endmodule
