module cmd_neighbor_window (
  input  logic [63:0][29:0] store,
  input  logic [3:0][1:0]   phase_index,
  input  logic [1:0]        rotate,
  input  logic              pad,
  input  logic [29:0]       pad_value,
  output logic [15:0][29:0] window
);

  // the window is store groups g0 to g0 + 3 (four entries each); group g
  // sits in phase g % 4 at index g / 4, so each phase picks one group and a
  // rotation by g0 % 4 puts the phases in order
  logic [3:0][3:0][29:0] phase_group;
  logic [3:0][3:0][29:0] slot;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int entry = 0; entry < 4; entry++) begin
        phase_group[phase][entry] = store[16 * phase_index[phase] + 4 * phase + entry];
      end
    end
    for (int j = 0; j < 4; j++) begin
      slot[j] = phase_group[2'(rotate + j)];
    end
    for (int j = 0; j < 4; j++) begin
      for (int entry = 0; entry < 4; entry++) begin
        window[4 * j + entry] = pad ? pad_value : slot[j][entry];
      end
    end
  end

endmodule
