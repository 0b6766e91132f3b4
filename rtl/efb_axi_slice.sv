// AXI4 write-channel register slices between the resolve engine and the south pins.
module efb_axi_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FROM THE RESOLVE ENGINE
  input  logic         resolve_awvalid,
  input  logic [31:0]  resolve_awaddr,
  input  logic [7:0]   resolve_awlen,
  input  logic [2:0]   resolve_awsize,
  input  logic [1:0]   resolve_awburst,
  output logic         resolve_awready,
  input  logic         resolve_wvalid,
  input  logic [255:0] resolve_wdata,
  input  logic [31:0]  resolve_wstrb,
  input  logic         resolve_wlast,
  output logic         resolve_wready,
  output logic         resolve_bvalid,
  output logic [1:0]   resolve_bresp,
  input  logic         resolve_bready,

  // PINS
  output logic         axi_awvalid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  input  logic         axi_awready,
  output logic         axi_wvalid,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready,

  output logic         bresp_error
);

  // AW BUFFER
  logic        aw_push;
  logic        aw_pop;
  logic        aw_write_pointer;
  logic        aw_read_pointer;
  logic [1:0]  aw_count;
  logic [1:0]  aw_count_next;
  logic [44:0] aw_entry [2];

  assign aw_push = resolve_awvalid && resolve_awready;
  assign aw_pop  = axi_awvalid && axi_awready;

  always_comb begin
    aw_count_next = aw_count;
    if (aw_push && !aw_pop) begin
      aw_count_next = aw_count + 2'd1;
    end else if (aw_pop && !aw_push) begin
      aw_count_next = aw_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_write_pointer <= 1'b0;
      aw_read_pointer  <= 1'b0;
      aw_count         <= 2'd0;
      resolve_awready  <= 1'b0;
    end else begin
      if (aw_push) begin
        aw_write_pointer <= !aw_write_pointer;
      end
      if (aw_pop) begin
        aw_read_pointer <= !aw_read_pointer;
      end
      aw_count        <= aw_count_next;
      resolve_awready <= aw_count_next != 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (aw_push) begin
      aw_entry[aw_write_pointer] <= {resolve_awburst, resolve_awsize, resolve_awlen, resolve_awaddr};
    end
  end

  assign axi_awvalid = aw_count != 2'd0;
  assign {axi_awburst, axi_awsize, axi_awlen, axi_awaddr} = aw_entry[aw_read_pointer];

  // W BUFFER
  logic         w_push;
  logic         w_pop;
  logic         w_write_pointer;
  logic         w_read_pointer;
  logic [1:0]   w_count;
  logic [1:0]   w_count_next;
  logic [1:0]   w_write_enable;
  logic [1:0]   w_clk;
  logic [288:0] w_entry0;
  logic [288:0] w_entry1;

  assign w_push = resolve_wvalid && resolve_wready;
  assign w_pop  = axi_wvalid && axi_wready;

  always_comb begin
    w_count_next = w_count;
    if (w_push && !w_pop) begin
      w_count_next = w_count + 2'd1;
    end else if (w_pop && !w_push) begin
      w_count_next = w_count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w_write_pointer <= 1'b0;
      w_read_pointer  <= 1'b0;
      w_count         <= 2'd0;
      resolve_wready  <= 1'b0;
    end else begin
      if (w_push) begin
        w_write_pointer <= !w_write_pointer;
      end
      if (w_pop) begin
        w_read_pointer <= !w_read_pointer;
      end
      w_count        <= w_count_next;
      resolve_wready <= w_count_next != 2'd2;
    end
  end

  assign w_write_enable[0] = w_push && !w_write_pointer;
  assign w_write_enable[1] = w_push && w_write_pointer;

  efb_clock_gate u_w0_gate (
    .clk       (core_clk),
    .enable    (w_write_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (w_clk[0])
  );

  efb_clock_gate u_w1_gate (
    .clk       (core_clk),
    .enable    (w_write_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (w_clk[1])
  );

  always_ff @(posedge w_clk[0]) begin
    w_entry0 <= {resolve_wlast, resolve_wstrb, resolve_wdata};
  end

  always_ff @(posedge w_clk[1]) begin
    w_entry1 <= {resolve_wlast, resolve_wstrb, resolve_wdata};
  end

  assign axi_wvalid = w_count != 2'd0;
  assign {axi_wlast, axi_wstrb, axi_wdata} = w_read_pointer ? w_entry1 : w_entry0;

  // B REGISTER
  assign axi_bready = resolve_bready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      resolve_bvalid <= 1'b0;
    end else begin
      resolve_bvalid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    resolve_bresp <= axi_bresp;
  end

  assign bresp_error = resolve_bvalid && resolve_bresp != 2'b00;

endmodule
