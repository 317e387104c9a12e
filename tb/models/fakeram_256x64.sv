// Simulation model of the 256x64 SRAM macro, for RTL, netlist and MBIST runs.
// The read data changes only on a read and holds otherwise. A plusarg
// +sram_fault=TEXT plants a stuck-at-1 cell (word 17, bit 3) in every
// instance whose hierarchical name contains TEXT.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  bit        faulty;

  initial begin
    string target;
    string me;
    faulty = 1'b0;
    me = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", target)) begin
      for (int i = 0; i + target.len() <= me.len(); i++) begin
        if (me.substr(i, i + target.len() - 1) == target) begin
          faulty = 1'b1;
        end
      end
    end
    if (faulty) $display("SRAM fault planted in %m: word 17, bit 3 stuck at 1");
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | ((faulty && addr_in == 8'd17) ? 64'h8 : 64'h0);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
