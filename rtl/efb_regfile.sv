// Register file in the core domain, accessed through the request/acknowledge crossing.
module efb_regfile (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CROSSING FROM THE AHB-LITE SLAVE
  input  logic         request,          // fabric domain
  input  logic [9:0]   request_address,  // word address, held while request is high
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  read_data,        // held for the fabric
  output logic         answer_error,     // held for the fabric, STATUS.READY was 0

  // STATUS AND CONTROL
  input  logic [6:0]   tile_status,
  input  logic         axi_error_set,
  output logic         clear_command,

  // REGISTERS
  output logic [31:0]  clear_color,
  output logic [31:0]  clear_zs,
  output logic [1:0]   resolve_format,
  output logic [23:0]  rt_base,          // RT_BASE[31:8]
  output logic [15:0]  rt_pitch,         // RT_PITCH[23:8]
  output logic [415:0] state_ds,         // 16 x 26 bits
  output logic [399:0] state_cb          // 16 x 25 bits
);

  logic        request_sync;
  logic        request_seen;
  logic        access;
  logic        write;
  logic        state_select;
  logic [3:0]  state_number;
  logic        state_write;
  logic        state_clk;
  logic        axi_error;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_clk;
  logic [31:0] read_stage;
  logic        stage_ready;

  // CROSSING
  // The synchronizer and the acknowledge are cleared at once by the reset, which clears the
  // slave's request at the same time, so a request from before the reset is never taken after it.
  efb_sync_clear u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The address and data are held in the fabric domain while the synchronized request is high.
  // The request is taken one edge after it is synchronized, so that the read value below is
  // registered from a settled address first.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign access = request_seen && !acknowledge;
  assign write  = access && request_write && stage_ready;

  // CONTROL AND STATUS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_command <= 1'b0;
      axi_error     <= 1'b0;
    end else begin
      clear_command <= write && request_address == 10'h002 && request_wdata[0];
      if (axi_error_set) begin
        axi_error <= 1'b1;
      end else if (write && request_address == 10'h002 && request_wdata[1]) begin
        axi_error <= 1'b0;
      end
    end
  end

  assign status = {24'd0, axi_error, tile_status};

  // CLEAR AND RENDER TARGET
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_color    <= 32'h0000_0000;
      clear_zs       <= 32'h00FF_FFFF;
      resolve_format <= 2'd0;
      rt_base        <= 24'd0;
      rt_pitch       <= 16'd0;
    end else if (write) begin
      case (request_address)
        10'h004: clear_color    <= request_wdata;
        10'h005: clear_zs       <= request_wdata;
        10'h006: resolve_format <= request_wdata[1:0];
        10'h008: rt_base        <= request_wdata[31:8];
        10'h009: rt_pitch       <= request_wdata[23:8];
        default: ;
      endcase
    end
  end

  // RENDER STATE TABLE
  assign state_select = request_address[9:5] == 5'd2;
  assign state_number = request_address[4:1];
  assign state_write  = write && state_select;

  // The gate also opens in reset, so the table takes its reset values.
  efb_clock_gate u_state_gate (
    .clk       (core_clk),
    .enable    (state_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        state_ds[26*n +: 26] <= 26'h0000000;
        state_cb[25*n +: 25] <= 25'h1E00000;
      end
    end else if (state_write) begin
      // Write through constant slices. Yosys turns a part-select write at a variable base into a
      // select at a negative offset, which Verilator evaluates wrongly in the flattened netlist.
      for (int n = 0; n < 16; n++) begin
        if (state_number == 4'(n)) begin
          if (request_address[0]) begin
            state_cb[25*n +: 25] <= request_wdata[24:0];
          end else begin
            state_ds[26*n +: 26] <= request_wdata[25:0];
          end
        end
      end
    end
  end

  // READ
  always_comb begin
    read_value = 32'd0;
    if (state_select) begin
      if (request_address[0]) begin
        read_value[24:0] = state_cb[25*state_number +: 25];
      end else begin
        read_value[25:0] = state_ds[26*state_number +: 26];
      end
    end else begin
      case (request_address)
        10'h000: read_value = 32'h4546_4231;
        10'h001: read_value = status;
        10'h004: read_value = clear_color;
        10'h005: read_value = clear_zs;
        10'h006: read_value[1:0] = resolve_format;
        10'h008: read_value[31:8] = rt_base;
        10'h009: read_value[23:8] = rt_pitch;
        default: ;
      endcase
    end
  end

  // The value and the READY bit are registered together, so an answer is OKAY exactly when the
  // value read was taken with READY set.
  efb_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (request_sync),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage  <= read_value;
    stage_ready <= tile_status[0];
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      read_data    <= read_stage;
      answer_error <= !stage_ready;
    end
  end

endmodule
