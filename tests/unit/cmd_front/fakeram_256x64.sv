// the kit's model ORs a write into the old word, so the bench uses this one,
// which replaces the word as the macro does; read data turns into a marker
// pattern after its one cycle, so a late capture shows up as a mismatch
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'hdead_beef_dead_beef;
    end
  end

endmodule
