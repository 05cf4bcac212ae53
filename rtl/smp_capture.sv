// Sample capture and packing

module smp_capture (
  input  logic        clk_free,
  input  logic        clk_gated,
  input  logic        por_rst_n,
  input  logic        rst_n,

  input  logic [3:0]  smp_data,
  input  logic        smp_valid,

  input  logic        drain_req,
  output logic        drain_done,

  output logic        ring_wr_en,
  output logic [8:0]  ring_wr_addr,
  output logic [31:0] ring_l1_wdata,
  output logic [31:0] ring_l2_wdata,

  output logic [31:0] wr_gray,

  output logic        gap_push,
  output logic [47:0] gap_record,
  input  logic        gap_full,

  input  logic        epoch_toggle_ref,
  input  logic [7:0]  epoch_step_ref,
  output logic        epoch_ack_ref,
  output logic        epoch_toggle,
  output logic [47:0] epoch_index,
  output logic [7:0]  epoch_seq,
  input  logic        epoch_ack
);

  logic [3:0]  in_data;
  logic        in_valid;

  logic [47:0] sample_index;
  logic [3:0]  lane;
  logic [31:0] slot;
  logic        close;
  logic [31:0] close_slot;
  logic [31:0] next_count;

  logic        take;
  logic        slot_ok;
  logic        slot_ok_next;
  logic        complete;
  logic        closed;
  logic        closed_next;

  logic        gap_open;
  logic        gap_closed;
  logic [31:0] gap_start;
  logic [15:0] gap_len;
  logic [31:0] gap_span;
  logic        gap_end;

  logic        epoch_seen;
  logic        epoch_last;
  logic        epoch_new;
  logic [47:0] latest_index;
  logic [7:0]  latest_seq;
  logic        epoch_pending;
  logic        epoch_load;

  // Capture the pins
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data  <= smp_data;
      in_valid <= smp_valid;
    end
  end

  // Count every smp_clk edge, stopped or not
  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      sample_index <= '0;
      lane         <= '0;
      slot         <= '0;
      close        <= 1'b0;
      close_slot   <= '0;
    end else begin
      sample_index <= sample_index + 48'd1;
      lane         <= sample_index[3:0];
      slot         <= sample_index[35:4];
      close        <= (lane == 4'd15);
      close_slot   <= slot;
    end
  end

  // Pack sixteen samples per band, first sample in the most significant bit
  assign take         = in_valid && !closed;
  assign slot_ok_next = (lane == 4'd0) ? take : (slot_ok && take);
  assign complete     = (lane == 4'd15) && slot_ok_next;
  assign closed_next  = drain_req && (closed || (lane == 4'd15) || !take);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      slot_ok       <= 1'b0;
      closed        <= 1'b0;
      drain_done    <= 1'b0;
      ring_wr_en    <= 1'b0;
      ring_wr_addr  <= '0;
      ring_l1_wdata <= '0;
      ring_l2_wdata <= '0;
    end else begin
      slot_ok    <= slot_ok_next;
      closed     <= closed_next;
      drain_done <= drain_req && closed;
      ring_wr_en <= complete;
      if (complete) begin
        ring_wr_addr <= slot[8:0];
      end
      if (take) begin
        ring_l1_wdata[5'd31 - {1'b0, lane}] <= in_data[1];
        ring_l1_wdata[5'd15 - {1'b0, lane}] <= in_data[0];
        ring_l2_wdata[5'd31 - {1'b0, lane}] <= in_data[3];
        ring_l2_wdata[5'd15 - {1'b0, lane}] <= in_data[2];
      end
    end
  end

  // Publish the next word slot once the closing slot is written
  assign next_count = close_slot + 32'd1;

  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      wr_gray <= '0;
    end else if (close) begin
      wr_gray <= next_count ^ (next_count >> 1);
    end
  end

  // Track stretches of unwritten slots
  // A record that meets a full FIFO waits with its end at its last unwritten slot. Another stretch that
  // ends before the FIFO has room is merged into it, so the record then also spans the written slots between.
  assign gap_span   = close_slot - gap_start + 32'd1;
  assign gap_end    = gap_open && (gap_closed || ring_wr_en || (gap_len == 16'hFFFF));
  assign gap_push   = close && gap_end && !gap_full;
  assign gap_record = {gap_start, gap_len};

  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      gap_open   <= 1'b0;
      gap_closed <= 1'b0;
      gap_start  <= '0;
      gap_len    <= '0;
    end else if (close) begin
      if (gap_push) begin
        gap_open   <= !ring_wr_en;
        gap_closed <= 1'b0;
        gap_start  <= close_slot;
        gap_len    <= 16'd1;
      end else if (gap_open) begin
        gap_closed <= ring_wr_en;
        if (!ring_wr_en) begin
          gap_len <= (gap_span[31:16] != 16'd0) ? 16'hFFFF : gap_span[15:0];
        end
      end else if (!ring_wr_en) begin
        gap_open  <= 1'b1;
        gap_start <= close_slot;
        gap_len   <= 16'd1;
      end
    end
  end

  // Capture the sample index at each epoch
  // The time base sends the number of epochs since its last word, which is more than one after
  // smp_clk has been held.
  sync_cell u_sync_epoch (
    .clk   (clk_free),
    .rst_n (por_rst_n),
    .d     (epoch_toggle_ref),
    .q     (epoch_seen)
  );

  assign epoch_new     = (epoch_seen != epoch_last);
  assign epoch_ack_ref = epoch_last;

  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      epoch_last   <= 1'b0;
      latest_index <= '0;
      latest_seq   <= '0;
    end else begin
      epoch_last <= epoch_seen;
      if (epoch_new) begin
        latest_index <= sample_index;
        latest_seq   <= latest_seq + epoch_step_ref;
      end
    end
  end

  // Pass the latest epoch to the core once it has taken the last one
  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      epoch_pending <= 1'b0;
    end else if (epoch_new) begin
      epoch_pending <= 1'b1;
    end else if (epoch_load) begin
      epoch_pending <= 1'b0;
    end
  end

  event_source #(
    .WIDTH (56)
  ) u_epoch_source (
    .clk        (clk_free),
    .rst_n      (por_rst_n),
    .pending    (epoch_pending),
    .next_data  ({latest_seq, latest_index}),
    .ack_toggle (epoch_ack),
    .load       (epoch_load),
    .toggle     (epoch_toggle),
    .data       ({epoch_seq, epoch_index})
  );

endmodule
