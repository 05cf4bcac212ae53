// Core-side responder and monitors

  int          serve_delay = 6;
  int          serve_wait = 0;
  logic [63:0] core_regs [16];
  int          executed_writes = 0;
  int          executed_reads = 0;
  logic [63:0] executed_data [$];
  int          ring_errors_seen = 0;
  logic [31:0] wr_count_last = '0;
  int          gaps_seen = 0;
  logic [31:0] gap_starts [$];
  logic [15:0] gap_lens [$];
  int          epochs_seen = 0;
  logic [47:0] epoch_last_index = '0;

  // Serve ring requests exactly once, also while draining
  always_ff @(posedge core_clk_gated or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      served_toggle <= 1'b0;
      rsp_rdata     <= '0;
      rsp_status    <= '0;
      serve_wait    <= 0;
    end else if (core_rst_west_n && req_toggle != served_toggle) begin
      if (serve_wait >= serve_delay) begin
        serve_wait    <= 0;
        served_toggle <= req_toggle;
        rsp_status    <= (req_addr[23:12] == 12'h0) ? 3'd1 : 3'd7;
        rsp_rdata     <= core_regs[req_addr[3:0]];
        if (req_write) begin
          executed_writes++;
          executed_data.push_back(req_wdata);
        end else begin
          executed_reads++;
        end
      end else begin
        serve_wait <= serve_wait + 1;
      end
    end
  end

  always_ff @(posedge core_clk_gated or negedge core_rst_west_n) begin
    if (!core_rst_west_n) begin
      core_ready      <= 1'b0;
      core_drain_done <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        core_regs[i] <= '0;
      end
    end else begin
      core_ready      <= !core_drain_req;
      core_drain_done <= core_drain_req && (req_toggle == served_toggle);
      if (req_toggle != served_toggle && serve_wait >= serve_delay && req_write) begin
        core_regs[req_addr[3:0]] <= req_wdata;
      end
    end
  end

  // Pop gap records and watch the pointer
  assign gap_ready = 1'b1;

  always @(posedge core_clk_gated) begin
    if (core_por_rst_n) begin
      if (gap_valid) begin
        gap_starts.push_back(gap_data[47:16]);
        gap_lens.push_back(gap_data[15:0]);
        gaps_seen++;
      end
      if (wr_count < wr_count_last) begin
        $display("FAIL wr_count went back from %0d to %0d", wr_count_last, wr_count);
        errors++;
      end
      wr_count_last <= wr_count;
      if (ring_error_valid) begin
        ring_errors_seen += ring_error_count;
      end
      if (epoch_valid) begin
        epochs_seen++;
        epoch_last_index <= epoch_index_core;
      end
    end
  end
