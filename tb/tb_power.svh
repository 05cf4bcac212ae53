// Power-manager handshake

localparam int PM_TIMEOUT_REF = 4000;

string domain_names [3] = '{"core", "smp", "ring"};
int stop_request_edge [3];
int stop_ack_edge [3];
int start_request_edge [3];
int start_ack_edge [3];

// Request a stop and wait for the ack
task automatic pm_stop(input int domain);
  int waited;

  @(posedge ref_clk);
  #(2.0);
  pm_stop_req[domain] = 1'b1;
  stop_request_edge[domain] = smp_edges;
  waited = 0;
  while (pm_stop_ack[domain] !== 1'b1 && waited < PM_TIMEOUT_REF) begin
    @(posedge ref_clk);
    waited++;
  end
  if (pm_stop_ack[domain] !== 1'b1)
    fail($sformatf("%s stop not acknowledged within %0d ref_clk cycles", domain_names[domain], PM_TIMEOUT_REF));
  stop_ack_edge[domain] = smp_edges;
endtask

// Release the stop and wait for the ack to fall
task automatic pm_start(input int domain);
  int waited;

  @(posedge ref_clk);
  #(2.0);
  pm_stop_req[domain] = 1'b0;
  start_request_edge[domain] = smp_edges;
  waited = 0;
  while (pm_stop_ack[domain] !== 1'b0 && waited < PM_TIMEOUT_REF) begin
    @(posedge ref_clk);
    waited++;
  end
  if (pm_stop_ack[domain] !== 1'b0)
    fail($sformatf("%s restart not acknowledged within %0d ref_clk cycles", domain_names[domain], PM_TIMEOUT_REF));
  start_ack_edge[domain] = smp_edges;
endtask

// Hold a soft reset for some ref_clk cycles
task automatic pm_reset_pulse(input int domain, input int ref_cycles);
  @(posedge ref_clk);
  #(2.0);
  pm_soft_rst[domain] = 1'b1;
  repeat (ref_cycles) @(posedge ref_clk);
  #(2.0);
  pm_soft_rst[domain] = 1'b0;
endtask

// Power-on reset with the sample clock held
task automatic power_on();
  logic [63:0] id;

  ring_check_on = 1'b0;
  smp_clock_on = 1'b0;
  smp_edge_limit = 32'h7FFF_FFFF;

  // Lower por_n from high, so that a four-state simulator sees a falling edge at every reset
  por_n = 1'b1;
  #(5.0);
  por_n = 1'b0;
  pm_stop_req = '0;
  pm_soft_rst = '0;
  tx_queue = {};
  repeat (8) @(posedge ref_clk);
  wait (smp_clk == 1'b0);
  smp_edges = 0;
  smp_origin = 2;
  #(3.3);
  por_n = 1'b1;
  x_check_on = 1'b1;

  // Let every free-running synchronizer release
  repeat (6) @(posedge ring_clk);
  rx_packets = tx_packets;
  ring_check_on = 1'b1;
  note("power-on reset released");

  cpu_read(REG_ID, id);
  check_equal("ID register", id, ID_VALUE);
endtask
