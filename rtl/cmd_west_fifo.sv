module cmd_west_fifo #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic               ready_q;
  logic               push;
  logic               pop;

  // the port data goes straight into the entries, so the ready flop only
  // has to know whether an entry is free after this edge
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != '0;
  assign out_data = entry[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      ready_q <= count_next != DEPTH[POINTER:0];
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

endmodule
