module cmd_regs (
  input  logic             clk_reg,
  input  logic             rst_n,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output cmd_pkg::config_t register_config,
  output logic             commit_pending,
  input  logic             commit_ack,
  input  logic             core_idle,
  input  logic [31:0]      units_sent
);

  import cmd_pkg::*;

  // byte addresses
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_QP          = 12'h004;
  localparam logic [11:0] ADDRESS_LAMBDA_SATD = 12'h008;
  localparam logic [11:0] ADDRESS_LAMBDA_SSE  = 12'h00c;
  localparam logic [11:0] ADDRESS_COMMIT      = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h014;
  localparam logic [11:0] ADDRESS_UNITS       = 12'h018;
  localparam logic [11:0] ADDRESS_MODE_BITS0  = 12'h020;
  localparam logic [11:0] ADDRESS_MODE_BITS1  = 12'h024;

  localparam logic [31:0] BLOCK_ID = 32'h424b4344;

  // write address and data
  logic        address_held;
  logic [11:0] write_address;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        address_fire;
  logic        data_fire;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  assign s_axi_awready = awready & rst_n;
  assign s_axi_wready = wready & rst_n;
  assign s_axi_bvalid = bvalid & rst_n;
  assign s_axi_bresp = 2'b00;

  assign address_fire = s_axi_awvalid & s_axi_awready;
  assign data_fire = s_axi_wvalid & s_axi_wready;
  assign write_now = address_held & data_held;
  assign address_held_next = !write_now && (address_held || address_fire);
  assign data_held_next = !write_now && (data_held || data_fire);
  assign bvalid_next = write_now || (bvalid && !s_axi_bready);

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b1;
      wready <= 1'b1;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      bvalid <= bvalid_next;
      awready <= !address_held_next && !bvalid_next;
      wready <= !data_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (address_fire) begin
      write_address <= s_axi_awaddr;
    end
    if (data_fire) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // registers
  logic [5:0]  qp;
  logic [15:0] lambda_satd;
  logic [15:0] lambda_sse;
  logic [31:0] mode_bits0;
  logic [11:0] mode_bits1;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      qp <= CONFIG_RESET.qp;
      lambda_satd <= CONFIG_RESET.lambda_satd;
      lambda_sse <= CONFIG_RESET.lambda_sse;
      mode_bits0 <= CONFIG_RESET.mode_bits[31:0];
      mode_bits1 <= CONFIG_RESET.mode_bits[43:32];
    end else if (write_now) begin
      case (write_address)
        ADDRESS_QP: begin
          if (write_strobe[0]) qp <= write_data[5:0];
        end
        ADDRESS_LAMBDA_SATD: begin
          if (write_strobe[0]) lambda_satd[7:0] <= write_data[7:0];
          if (write_strobe[1]) lambda_satd[15:8] <= write_data[15:8];
        end
        ADDRESS_LAMBDA_SSE: begin
          if (write_strobe[0]) lambda_sse[7:0] <= write_data[7:0];
          if (write_strobe[1]) lambda_sse[15:8] <= write_data[15:8];
        end
        ADDRESS_MODE_BITS0: begin
          for (int i = 0; i < 4; i++) begin
            if (write_strobe[i]) mode_bits0[i*8 +: 8] <= write_data[i*8 +: 8];
          end
        end
        ADDRESS_MODE_BITS1: begin
          if (write_strobe[0]) mode_bits1[7:0] <= write_data[7:0];
          if (write_strobe[1]) mode_bits1[11:8] <= write_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  assign register_config.qp = qp;
  assign register_config.lambda_satd = lambda_satd;
  assign register_config.lambda_sse = lambda_sse;
  assign register_config.mode_bits = {mode_bits1, mode_bits0};

  // commit handshake
  // a commit written while commit_ack is still high waits as a request, so
  // that the core never takes a raised commit_pending as already copied
  logic commit_write;
  logic commit_request;

  assign commit_write = write_now && write_address == ADDRESS_COMMIT && write_strobe[0] && write_data[0];

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else if (commit_ack) begin
      commit_pending <= 1'b0;
      commit_request <= commit_request || commit_write;
    end else if (commit_request || commit_write) begin
      commit_pending <= 1'b1;
      commit_request <= 1'b0;
    end
  end

  // reads
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic        read_fire;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign s_axi_arready = arready & rst_n;
  assign s_axi_rvalid = rvalid & rst_n;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = 2'b00;

  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_fire || (rvalid && !s_axi_rready);

  always_comb begin
    case (s_axi_araddr)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_QP:          read_value = {26'd0, qp};
      ADDRESS_LAMBDA_SATD: read_value = {16'd0, lambda_satd};
      ADDRESS_LAMBDA_SSE:  read_value = {16'd0, lambda_sse};
      ADDRESS_STATUS:      read_value = {30'd0, core_idle, commit_pending || commit_request};
      ADDRESS_UNITS:       read_value = units_sent;
      ADDRESS_MODE_BITS0:  read_value = mode_bits0;
      ADDRESS_MODE_BITS1:  read_value = {20'd0, mode_bits1};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      arready <= 1'b1;
    end else begin
      rvalid <= rvalid_next;
      arready <= !rvalid_next;
    end
    if (read_fire) begin
      rdata <= read_value;
    end
  end

endmodule
