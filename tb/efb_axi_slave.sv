// Memory fabric AXI4 write slave with random stalls and responses.
module efb_axi_slave (
  input  logic       clk,
  input  logic       rst_n,
  input  int         aw_ready_percent,
  input  int         w_ready_percent,
  input  int         error_percent,
  input  int         b_delay_max,
  input  logic       b_hold,
  input  logic       awvalid,
  output logic       awready,
  input  logic       wvalid,
  output logic       wready,
  input  logic       wlast,
  output logic       bvalid,
  output logic [1:0] bresp,
  input  logic       bready
);
  import efb_tb_pkg::*;

  int address_count;
  int last_count;
  int response_count;
  int delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_count  = 0;
      last_count     = 0;
      response_count = 0;
      delay          = 0;
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= 2'b00;
    end else begin
      if (awvalid && awready) address_count = address_count + 1;
      if (wvalid && wready && wlast) last_count = last_count + 1;

      // response once the burst's address and last beat are in
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        response_count = response_count + 1;
        delay = b_delay_max > 0 ? int'(random_below(b_delay_max + 1)) : 0;
      end else if (!bvalid && !b_hold && response_count < address_count && response_count < last_count) begin
        if (delay > 0) delay = delay - 1;
        else begin
          bvalid <= 1'b1;
          bresp  <= random_percent(error_percent) ? 2'b10 : 2'b00;
        end
      end

      awready <= random_percent(aw_ready_percent);
      wready  <= random_percent(w_ready_percent);
    end
  end

endmodule
