// Simulation model of the 64x28 SRAM macro, for RTL, netlist and MBIST runs.
// The read data changes only on a read and holds otherwise. A plusarg
// +sram_fault=TEXT plants a stuck-at-1 cell (word 17, bit 3) in every
// instance whose hierarchical name contains TEXT.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];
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
        mem[addr_in] <= wd_in | ((faulty && addr_in == 6'd17) ? 28'h8 : 28'h0);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
