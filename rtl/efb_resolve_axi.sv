// Tile contexts, AXI4 write addresses and per-tile write response count.
module efb_resolve_axi (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        start,
  input  logic        start_clear_only,
  input  logic [8:0]  start_index,
  input  logic [1:0]  start_format,
  input  logic [23:0] start_base,       // address bits 31:8
  input  logic [23:0] start_pitch,      // pitch bits 31:8
  output logic        tile_done,
  output logic [8:0]  tile_done_index,
  output logic        tile_done_error,
  output logic [3:0]  slot_format,

  input  logic        burst_done,

  output logic        axi_awvalid,
  output logic [31:8] axi_awaddr,
  input  logic        axi_awready,
  input  logic        axi_bvalid,
  input  logic [1:0]  axi_bresp,
  output logic        axi_bready
);

  // AW may lead the W bursts by what the two staging macros hold. W can also run ahead of AW
  // while the slave stalls AW, by at most the two tiles that hold a context, so the lead is
  // signed and goes down to -128.
  localparam logic signed [8:0] AW_LEAD = 9'sd16;

  // TILE CONTEXTS
  // Two slots, filled in start order. The tile controller starts a tile only
  // when at most one is still waiting for responses.
  logic [8:0]  slot_index [2];
  logic [1:0]  stored_format [2];
  logic [23:0] slot_origin [2];    // address bits 31:8 of row 0
  logic [23:0] slot_pitch [2];     // pitch bits 31:8
  logic        fill_slot;
  logic        address_slot;
  logic        response_slot;
  logic [1:0]  setup;
  logic [17:0] row_offset;         // ty * pitch, address bits 23:6 of the offset
  logic        open_tile;

  assign open_tile   = start && !start_clear_only;
  assign slot_format = {stored_format[1], stored_format[0]};

  always_ff @(posedge core_clk) begin
    if (open_tile) begin
      slot_index[fill_slot]  <= start_index;
      stored_format[fill_slot]    <= start_format;
      slot_pitch[fill_slot]  <= start_pitch;
      slot_origin[fill_slot] <= start_base;
    end else if (setup[1]) begin
      slot_origin[fill_slot] <= slot_origin[fill_slot] +
                                {row_offset, 1'b0, slot_index[fill_slot][4:0]};
    end
    if (setup[0]) row_offset <= 18'(slot_index[fill_slot][8:5] * slot_pitch[fill_slot][17:0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      setup     <= 2'b00;
      fill_slot <= 1'b0;
    end else begin
      setup <= {setup[0], open_tile};
      if (setup[1]) fill_slot <= !fill_slot;
    end
  end

  // WRITE ADDRESS
  logic        address_active;
  logic [5:0]  address_row;
  logic [23:0] address_next;
  logic [1:0]  address_waiting;    // contexts ready for their first burst
  logic signed [8:0] address_lead; // bursts issued less bursts written
  logic        address_take;
  logic        address_load;

  assign address_take = !address_active && (address_waiting != 2'd0);
  // A burst every other cycle at most, which is far above the W rate, so
  // that awready only clears the valid.
  assign address_load = address_active && !axi_awvalid && (address_lead < AW_LEAD);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      address_active  <= 1'b0;
      address_slot    <= 1'b0;
      address_waiting <= 2'd0;
      address_lead    <= 9'sd0;
      axi_awvalid     <= 1'b0;
    end else begin
      address_waiting <= address_waiting + 2'(setup[1]) - 2'(address_take);
      if (address_load && !burst_done) address_lead <= address_lead + 9'sd1;
      else if (burst_done && !address_load) address_lead <= address_lead - 9'sd1;
      if (address_take) begin
        address_active <= 1'b1;
      end else if (address_load && (address_row == 6'd63)) begin
        address_active <= 1'b0;
        address_slot   <= !address_slot;
      end
      if (address_load) axi_awvalid <= 1'b1;
      else if (axi_awready) axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (address_take) begin
      address_row  <= 6'd0;
      address_next <= slot_origin[address_slot];
    end else if (address_load) begin
      address_row  <= address_row + 6'd1;
      address_next <= address_next + slot_pitch[address_slot];
    end
    if (address_load) axi_awaddr <= address_next;
  end

  // WRITE RESPONSES
  // bready is high outside reset, so every bvalid is a response and is
  // registered before it is counted.
  logic       response_fire;
  logic [1:0] response_code;
  logic [5:0] response_count;
  logic       response_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) response_fire <= 1'b0;
    else             response_fire <= axi_bvalid && axi_bready;
  end

  always_ff @(posedge core_clk) begin
    response_code <= axi_bresp;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_bready     <= 1'b0;
      response_slot  <= 1'b0;
      response_count <= 6'd0;
      response_error <= 1'b0;
      tile_done      <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      tile_done  <= response_fire && (response_count == 6'd63);
      if (response_fire) begin
        response_count <= response_count + 6'd1;
        if (response_count == 6'd63) begin
          response_error <= 1'b0;
          response_slot  <= !response_slot;
        end else begin
          response_error <= response_error || (response_code != 2'b00);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (response_fire && (response_count == 6'd63)) begin
      tile_done_index <= slot_index[response_slot];
      tile_done_error <= response_error || (response_code != 2'b00);
    end
  end

endmodule
