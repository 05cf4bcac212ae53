// TCXO time base

module timebase (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  pm_stop_req,
  input  logic [2:0]  pm_soft_rst,
  output logic [2:0]  pm_stop_ack,
  output logic [2:0]  stop_req_ref,
  output logic [2:0]  soft_rst_ref,
  input  logic [2:0]  stopped_ref,

  input  logic [31:0] epoch_period,
  input  logic        epoch_ack,
  output logic        epoch_toggle,
  output logic [7:0]  epoch_step
);

  localparam logic [31:0] MIN_PERIOD = 32'd26000;

  logic [31:0] epoch_count;
  logic [31:0] epoch_last;
  logic        epoch_on;
  logic        epoch_tick;
  logic        epoch_pending;
  logic [7:0]  epochs_waiting;
  logic        epoch_load;

  // Register the power-manager handshake at the pins
  // A stop request is held until its domain reports stopped. A request lowered earlier could be missed by
  // the slower ring_clk, or the domain could stop and restart before its stopped flag reached ref_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_req_ref <= '0;
      soft_rst_ref <= '0;
      pm_stop_ack  <= '0;
    end else begin
      stop_req_ref <= pm_stop_req | (stop_req_ref & ~stopped_ref);
      soft_rst_ref <= pm_soft_rst;
      pm_stop_ack  <= stopped_ref;
    end
  end

  // Clamp the epoch period to 1 ms
  assign epoch_on   = (epoch_period != '0);
  assign epoch_last = (epoch_period < MIN_PERIOD) ? MIN_PERIOD - 32'd1 : epoch_period - 32'd1;

  assign epoch_tick = epoch_on && (epoch_count >= epoch_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else if (!epoch_on || epoch_tick) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= epoch_count + 32'd1;
    end
  end

  // Count epochs until the sample side takes them
  // The count wraps like the sequence count it is added to, and the pending flag keeps a wrapped
  // count from being lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending  <= 1'b0;
      epochs_waiting <= '0;
    end else if (epoch_load) begin
      epoch_pending  <= epoch_tick;
      epochs_waiting <= {7'd0, epoch_tick};
    end else if (epoch_tick) begin
      epoch_pending  <= 1'b1;
      epochs_waiting <= epochs_waiting + 8'd1;
    end
  end

  event_source #(
    .WIDTH (8)
  ) u_epoch_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .pending    (epoch_pending),
    .next_data  (epochs_waiting),
    .ack_toggle (epoch_ack),
    .load       (epoch_load),
    .toggle     (epoch_toggle),
    .data       (epoch_step)
  );

endmodule
