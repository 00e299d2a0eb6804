module cmd_lane_window
  import cmd_pkg::*;
(
  input  logic [RING*10-1:0] ring,
  input  logic [6:0]         start,
  output logic [39:0]        entries
);

  // ring with its end entries repeated, line[k] is ring field k - 1
  logic [9:0] line [131];

  for (genvar k = 0; k < 131; k++) begin : g_line
    localparam int FIELD = (k < 1) ? 0 : (k > 129) ? 128 : k - 1;
    assign line[k] = ring[FIELD*10 +: 10];
  end

  // truncated logarithmic shifter, four entries from line[start]
  logic [9:0] shift6 [67];
  logic [9:0] shift5 [35];
  logic [9:0] shift4 [19];
  logic [9:0] shift3 [11];
  logic [9:0] shift2 [7];
  logic [9:0] shift1 [5];
  logic [9:0] shift0 [4];

  for (genvar k = 0; k < 67; k++) begin : g_shift6
    assign shift6[k] = start[6] ? line[k + 64] : line[k];
  end

  for (genvar k = 0; k < 35; k++) begin : g_shift5
    assign shift5[k] = start[5] ? shift6[k + 32] : shift6[k];
  end

  for (genvar k = 0; k < 19; k++) begin : g_shift4
    assign shift4[k] = start[4] ? shift5[k + 16] : shift5[k];
  end

  for (genvar k = 0; k < 11; k++) begin : g_shift3
    assign shift3[k] = start[3] ? shift4[k + 8] : shift4[k];
  end

  for (genvar k = 0; k < 7; k++) begin : g_shift2
    assign shift2[k] = start[2] ? shift3[k + 4] : shift3[k];
  end

  for (genvar k = 0; k < 5; k++) begin : g_shift1
    assign shift1[k] = start[1] ? shift2[k + 2] : shift2[k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_shift0
    assign shift0[k] = start[0] ? shift1[k + 1] : shift1[k];
    assign entries[k*10 +: 10] = shift0[k];
  end

endmodule
