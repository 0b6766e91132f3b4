// Behavioural model of the 256 x 128 single-port bank macro.

// ACCESS RECORD
// Every instance enters its path here and marks each edge at which it is enabled. The
// testbench reads the marks to check the bank schedule, because the nets that drive the
// macro pins have other names in the flattened and synthesized designs than in the RTL.
package fakeram_256x128_access;
  string      instance_path [$];
  bit         enabled [$];
  bit         written [$];
  logic [7:0] address [$];

  function automatic int enter(string path);
    instance_path.push_back(path);
    enabled.push_back(1'b0);
    written.push_back(1'b0);
    address.push_back(8'd0);
    return instance_path.size() - 1;
  endfunction

  function automatic void mark(int index, logic write, logic [7:0] row);
    enabled[index] = 1'b1;
    written[index] = write === 1'b1;
    address[index] = row;
  endfunction
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else       rd_out <= mem[addr_in];
    end
  end

  // ACCESS RECORD
  int access_index;

  initial access_index = fakeram_256x128_access::enter($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) fakeram_256x128_access::mark(access_index, we_in, addr_in);
  end

endmodule
