module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // a write replaces the whole word, and read data lasts one cycle

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    rd_out <= (ce_in && !we_in) ? memory[addr_in] : 64'hdead_beef_dead_beef;
  end

endmodule
