// bound to every cmd_lane, stops the simulation when an enabled pass asks
// the lane for a candidate outside its CANDIDATES
module lane_candidate_check #(
  parameter logic [10:0] CANDIDATES = 11'h7ff
) (
  input logic       clk,
  input logic       rst_n,
  input logic       enable,
  input logic [3:0] cand,
  input logic       bc_valid,
  input logic       bc_first
);

  // the lane decodes the candidate two cycles before the first window
  logic       enable_delay [2];
  logic [3:0] cand_delay [2];

  always @(posedge clk) begin
    enable_delay <= '{enable, enable_delay[0]};
    cand_delay <= '{cand, cand_delay[0]};
    if (rst_n && bc_valid && bc_first && enable_delay[1]) begin
      if (cand_delay[1] > 4'd10 || !CANDIDATES[cand_delay[1]]) begin
        $fatal(1, "%m: candidate %0d outside the lane's set %h", cand_delay[1], CANDIDATES);
      end
    end
  end

endmodule

bind cmd_lane lane_candidate_check #(.CANDIDATES (CANDIDATES)) u_candidate_check (.*);
