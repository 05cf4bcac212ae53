// Context store arbiter

module ctx_store
  import l2corr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // engine 0
  input  logic        ctx_0_req,
  input  logic        ctx_0_we,
  input  logic [7:0]  ctx_0_addr,
  input  logic [63:0] ctx_0_wdata,
  output logic        ctx_0_gnt,
  output logic        ctx_0_rvalid,
  output logic [63:0] ctx_0_rdata,

  // engine 1
  input  logic        ctx_1_req,
  input  logic        ctx_1_we,
  input  logic [7:0]  ctx_1_addr,
  input  logic [63:0] ctx_1_wdata,
  output logic        ctx_1_gnt,
  output logic        ctx_1_rvalid,
  output logic [63:0] ctx_1_rdata,

  // register bridge
  input  logic        ctx_b_req,
  input  logic        ctx_b_we,
  input  logic [7:0]  ctx_b_addr,
  input  logic [63:0] ctx_b_wdata,
  output logic        ctx_b_gnt,
  output logic        ctx_b_rvalid,
  output logic [63:0] ctx_b_rdata,

  // replay
  input  logic        ctx_r_req,
  input  logic        ctx_r_we,
  input  logic [7:0]  ctx_r_addr,
  input  logic [63:0] ctx_r_wdata,
  output logic        ctx_r_gnt,
  output logic        ctx_r_rvalid,
  output logic [63:0] ctx_r_rdata,

  // context SRAM wrapper
  output logic        mem_en,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic        idle
);

  localparam int PORT_ENGINE0 = 0;
  localparam int PORT_ENGINE1 = 1;
  localparam int PORT_BRIDGE = 2;
  localparam int PORT_REPLAY = 3;

  logic       engine1_first;
  logic [3:0] grant;
  logic [1:0] read_port_1;
  logic       read_valid_1;
  logic [1:0] read_port_2;
  logic       read_valid_2;

  // Pick one requester
  always_comb begin
    grant = 4'b0000;
    if (ctx_0_req && ctx_1_req) begin
      grant[PORT_ENGINE0] = !engine1_first;
      grant[PORT_ENGINE1] = engine1_first;
    end else if (ctx_0_req) begin
      grant[PORT_ENGINE0] = 1'b1;
    end else if (ctx_1_req) begin
      grant[PORT_ENGINE1] = 1'b1;
    end else if (ctx_b_req) begin
      grant[PORT_BRIDGE] = 1'b1;
    end else if (ctx_r_req) begin
      grant[PORT_REPLAY] = 1'b1;
    end
  end

  assign ctx_0_gnt = grant[PORT_ENGINE0];
  assign ctx_1_gnt = grant[PORT_ENGINE1];
  assign ctx_b_gnt = grant[PORT_BRIDGE];
  assign ctx_r_gnt = grant[PORT_REPLAY];

  // Alternate the engines when both ask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine1_first <= 1'b0;
    end else if (ctx_0_req && ctx_1_req) begin
      engine1_first <= !engine1_first;
    end
  end

  // Drive the macro from the granted port
  // The grant is one-hot, so an AND-OR select keeps the path to the macro pins two gates deep.
  always_comb begin
    mem_en = |grant;
    mem_we = (grant[PORT_ENGINE0] & ctx_0_we)
           | (grant[PORT_ENGINE1] & ctx_1_we)
           | (grant[PORT_BRIDGE] & ctx_b_we)
           | (grant[PORT_REPLAY] & ctx_r_we);
    mem_addr = ({8{grant[PORT_ENGINE0]}} & ctx_0_addr)
             | ({8{grant[PORT_ENGINE1]}} & ctx_1_addr)
             | ({8{grant[PORT_BRIDGE]}} & ctx_b_addr)
             | ({8{grant[PORT_REPLAY]}} & ctx_r_addr);
    mem_wdata = ({64{grant[PORT_ENGINE0]}} & ctx_0_wdata)
              | ({64{grant[PORT_ENGINE1]}} & ctx_1_wdata)
              | ({64{grant[PORT_BRIDGE]}} & ctx_b_wdata)
              | ({64{grant[PORT_REPLAY]}} & ctx_r_wdata);
  end

  // Track reads through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_port_1 <= 2'd0;
      read_valid_2 <= 1'b0;
      read_port_2 <= 2'd0;
    end else begin
      read_valid_1 <= mem_en && !mem_we;
      read_port_1 <= {grant[PORT_BRIDGE] | grant[PORT_REPLAY], grant[PORT_ENGINE1] | grant[PORT_REPLAY]};
      read_valid_2 <= read_valid_1;
      read_port_2 <= read_port_1;
    end
  end

  // Return read data
  assign ctx_0_rvalid = read_valid_2 && (read_port_2 == 2'(PORT_ENGINE0));
  assign ctx_1_rvalid = read_valid_2 && (read_port_2 == 2'(PORT_ENGINE1));
  assign ctx_b_rvalid = read_valid_2 && (read_port_2 == 2'(PORT_BRIDGE));
  assign ctx_r_rvalid = read_valid_2 && (read_port_2 == 2'(PORT_REPLAY));
  assign ctx_0_rdata = mem_rdata;
  assign ctx_1_rdata = mem_rdata;
  assign ctx_b_rdata = mem_rdata;
  assign ctx_r_rdata = mem_rdata;

  assign idle = !ctx_0_req && !ctx_1_req && !ctx_b_req && !ctx_r_req && !read_valid_1 && !read_valid_2;

endmodule
