// Test sequence

  int gated_edges [3];
  logic [2:0] watch_stopped = '0;

  always @(posedge core_clk_gated) begin
    if (watch_stopped[0]) begin
      gated_edges[0]++;
    end
  end

  always @(posedge smp_clk_gated) begin
    if (watch_stopped[1]) begin
      gated_edges[1]++;
    end
  end

  always @(posedge ring_clk_gated) begin
    if (watch_stopped[2]) begin
      gated_edges[2]++;
    end
  end

  function automatic string domain_name(int domain);
    case (domain)
      0: return "core";
      1: return "smp";
      default: return "ring";
    endcase
  endfunction

  function automatic logic domain_rst_n(int domain);
    case (domain)
      0: return core_rst_north_n && core_rst_west_n && core_rst_smp_n;
      1: return smp_rst_n;
      default: return ring_rst_n;
    endcase
  endfunction

  // Power-manager handshake
  task automatic stop_domain(input int domain);
    int waited;
    @(negedge ref_clk);
    pm_stop_req[domain] <= 1'b1;
    waited = 0;
    while (!pm_stop_ack[domain] && waited < 2000) begin
      @(negedge ref_clk);
      waited++;
    end
    if (!pm_stop_ack[domain]) begin
      $display("FAIL %s stop was never acknowledged", domain_name(domain));
      errors++;
    end
    if (domain == 0 && req_toggle_ring != served_toggle) begin
      $display("FAIL core stopped with a ring request outstanding");
      errors++;
    end
    gated_edges[domain]   = 0;
    watch_stopped[domain] = 1'b1;
  endtask

  task automatic start_domain(input int domain);
    int waited;
    watch_stopped[domain] = 1'b0;
    if (gated_edges[domain] != 0) begin
      $display("FAIL %s gated clock ran %0d edges while stopped", domain_name(domain), gated_edges[domain]);
      errors++;
    end
    @(negedge ref_clk);
    pm_stop_req[domain] <= 1'b0;
    waited = 0;
    while (pm_stop_ack[domain] && waited < 2000) begin
      @(negedge ref_clk);
      waited++;
    end
    if (pm_stop_ack[domain]) begin
      $display("FAIL %s restart was never acknowledged", domain_name(domain));
      errors++;
    end
  endtask

  task automatic soft_reset(input int domain);
    @(negedge ref_clk);
    pm_soft_rst[domain] <= 1'b1;
    repeat (4) @(negedge ref_clk);
    if (domain_rst_n(domain)) begin
      $display("FAIL %s soft reset did not assert the domain reset", domain_name(domain));
      errors++;
    end
    pm_soft_rst[domain] <= 1'b0;
    repeat (2) @(negedge ref_clk);
  endtask

  // Send a write and a read and check the statuses against the domain states
  task automatic ring_traffic(input int tag);
    logic [7:0]  status;
    logic [63:0] result;
    logic [63:0] data;
    data = {32'hC0DE0000, 32'(tag)};
    send_request(RING_ID, 8'h01, 24'h000004, data, status, result);
    if (pm_stop_ack[2]) begin
      expect_status("write to a stopped slice", status, 8'h00);
    end else if (status != 8'h01 && status != 8'h03 && status != 8'h05 && status != 8'h06) begin
      $display("FAIL write %0d got status %02h", tag, status);
      errors++;
    end
  endtask

  task automatic settle_requests();
    repeat (300) @(negedge core_clk);
  endtask

  // Main sequence
  initial begin
    logic [7:0]  status;
    logic [63:0] result;
    int          orders [6][3];
    int          tag;

    orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    tag = 0;

    // Give the asynchronous clears an edge, as a supply ramp does
    $display("clocking: power-on reset");
    #1;
    por_n = 1'b0;
    #200;
    por_n = 1'b1;
    #0.4;
    smp_running = 1'b1;
    repeat (200) @(negedge smp_clk);
    if (!smp_rst_n || !ring_rst_n || !core_rst_north_n || !ref_rst_n) begin
      $display("FAIL a domain is still in reset after por_n");
      errors++;
    end
    $display("clocking: %0d words written after 200 sample clocks", words_written);

    // Register ring
    $display("clocking: ring requests");
    send_request(RING_ID, 8'h01, 24'h000003, 64'h1122334455667788, status, result);
    expect_status("write", status, 8'h01);
    send_request(RING_ID, 8'h02, 24'h000003, 64'h0, status, result);
    expect_status("read request", status, 8'h01);
    settle_requests();
    send_request(RING_ID, 8'h03, 24'h000003, 64'h0, status, result);
    expect_status("fetch", status, 8'h02);
    if (result != 64'h1122334455667788) begin
      $display("FAIL fetch returned %h", result);
      errors++;
    end
    send_request(RING_ID, 8'h03, 24'h000003, 64'h0, status, result);
    expect_status("second fetch", status, 8'h02);
    send_request(RING_ID, 8'h09, 24'h000003, 64'h0, status, result);
    expect_status("unknown op", status, 8'h07);
    send_request(RING_ID, 8'h01, 24'h000050, 64'h0, status, result);
    expect_status("address outside the map", status, 8'h07);
    send_request(RING_ID, 8'h01, 24'h000000, 64'h0, status, result);
    expect_status("write to a read-only register", status, 8'h07);
    send_request(RING_ID, 8'h01, 24'h001010, 64'h5, status, result);
    expect_status("context write", status, 8'h01);
    settle_requests();
    send_request(RING_ID, 8'h03, 24'h000000, 64'h0, status, result);
    expect_status("fetch after a write", status, 8'h07);
    send_request(RING_ID, 8'h01, 24'h002005, 64'h0, status, result);
    expect_status("product write", status, 8'h07);
    send_request(RING_ID, 8'h02, 24'h002005, 64'h0, status, result);
    expect_status("product read request", status, 8'h01);
    settle_requests();
    send_request(RING_ID, 8'h03, 24'h002005, 64'h0, status, result);
    expect_status("fetch of a refused read", status, 8'h07);
    send_request(8'h2D, 8'h01, 24'h000003, 64'h77, status, result);
    expect_status("packet for another slice", status, 8'h00);
    if (result != 64'h77) begin
      $display("FAIL packet for another slice was altered");
      errors++;
    end

    // Slow responder for BUSY and PENDING
    serve_delay = 400;
    send_request(RING_ID, 8'h02, 24'h000004, 64'h0, status, result);
    expect_status("slow read request", status, 8'h01);
    send_request(RING_ID, 8'h03, 24'h000004, 64'h0, status, result);
    expect_status("fetch while pending", status, 8'h04);
    send_request(RING_ID, 8'h01, 24'h000005, 64'h9, status, result);
    expect_status("write while busy", status, 8'h03);
    serve_delay = 6;
    settle_requests();

    // Malformed packets
    for (int i = 0; i < 32; i++) begin
      packet[i] = 8'(i);
    end
    packet[0] = RING_ID;
    packet[1] = 8'h01;
    send_raw(5);
    for (int i = 0; i < 5; i++) begin
      if (reply[i] != packet[i]) begin
        $display("FAIL short packet altered at byte %0d", i);
        errors++;
      end
    end
    send_raw(16);
    for (int i = 0; i < 16; i++) begin
      if (reply[i] != packet[i]) begin
        $display("FAIL long packet altered at byte %0d", i);
        errors++;
      end
    end
    send_raw(1);
    settle_requests();
    if (ring_errors_seen != 3) begin
      $display("FAIL %0d malformed packets counted, expected 3", ring_errors_seen);
      errors++;
    end

    // Stop and restart every domain in every order
    for (int order = 0; order < 6; order++) begin
      for (int with_reset = 0; with_reset < 2; with_reset++) begin
        $display("clocking: stop order %0d%0d%0d, restart order %s, %s reset",
                 orders[order][0], orders[order][1], orders[order][2],
                 (order % 2) ? "same" : "reverse", with_reset ? "with" : "without");
        for (int step = 0; step < 3; step++) begin
          stop_domain(orders[order][step]);
          ring_traffic(tag++);
        end
        if (with_reset != 0) begin
          for (int step = 0; step < 3; step++) begin
            soft_reset(orders[order][step]);
          end
        end
        ring_traffic(tag++);
        for (int step = 0; step < 3; step++) begin
          int domain;
          domain = (order % 2) ? orders[order][step] : orders[order][2 - step];
          start_domain(domain);
          ring_traffic(tag++);
        end
        repeat (40) @(negedge smp_clk);
        for (int domain = 0; domain < 3; domain++) begin
          if (!domain_rst_n(domain)) begin
            $display("FAIL %s still in reset after restart", domain_name(domain));
            errors++;
          end
        end
      end
    end

    // Stop the sample side while smp_valid is low in mid-word
    $display("clocking: sample stop with smp_valid low");
    @(posedge smp_clk);
    while (next_edge % 16 != 7) begin
      @(posedge smp_clk);
    end
    force_invalid = 1;
    stop_domain(1);
    force_invalid = 0;
    start_domain(1);

    // Soft reset of the sample side in mid-traffic
    $display("clocking: sample soft reset");
    soft_reset(1);
    repeat (100) @(negedge smp_clk);

    // Fill the gap FIFO while the core is stopped
    $display("clocking: gap records while the core is stopped");
    stop_domain(0);
    for (int burst = 0; burst < 6; burst++) begin
      repeat (64) @(negedge smp_clk);
      force_invalid = 1;
      repeat (40) @(negedge smp_clk);
      force_invalid = 0;
    end
    repeat (64) @(negedge smp_clk);
    if (!gap_full) begin
      $display("FAIL gap FIFO never filled");
      errors++;
    end
    start_domain(0);

    // Ring requests that cross while the core starts to drain
    // Serve slowly so that some requests are still outstanding when the slice sees the drain
    $display("clocking: ring requests at the start of a core drain");
    serve_delay = 120;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ring_traffic(tag++);
        begin
          repeat (offset) @(negedge ring_clk);
          stop_domain(0);
        end
      join
      start_domain(0);
    end
    serve_delay = 6;

    // Ring soft reset after an odd number of requests, and during one
    $display("clocking: ring soft reset");
    settle_requests();
    ring_traffic(tag++);
    settle_requests();
    soft_reset(2);
    repeat (20) @(negedge ring_clk);
    serve_delay = 400;
    ring_traffic(tag++);
    soft_reset(2);
    repeat (10) @(negedge ring_clk);
    send_request(RING_ID, 8'h01, 24'h000003, 64'h0, status, result);
    expect_status("write while the old request is outstanding", status, 8'h03);
    serve_delay = 6;
    settle_requests();
    send_request(RING_ID, 8'h03, 24'h000003, 64'h0, status, result);
    expect_status("fetch after a ring reset", status, 8'h07);

    // Epoch capture
    $display("clocking: epoch");
    @(negedge core_clk);
    epoch_period        = 32'd100;
    epoch_period_toggle = 1'b1;
    #1100000;
    $display("clocking: %0d epochs, last index %0d, time base flip near smp edge %0d", epochs_seen, epoch_last_index, epoch_edge);
    if (epochs_seen < 1) begin
      $display("FAIL no epoch reached the core");
      errors++;
    end else if (epoch_last_index > 48'(epoch_edge) + 4 || epoch_last_index + 8 < 48'(epoch_edge)) begin
      $display("FAIL epoch index %0d, time base flipped near smp edge %0d", epoch_last_index, epoch_edge);
      errors++;
    end

    // Account for every word slot
    $display("clocking: word accounting");
    repeat (64 * 16) @(negedge smp_clk);
    smp_running = 1'b0;
    #2000;
    begin
      int covered [];
      int unwritten;
      int merged;
      covered = new[wr_count];
      foreach (gap_starts[i]) begin
        for (int w = 0; w < gap_lens[i]; w++) begin
          if (gap_starts[i] + w < wr_count) begin
            covered[gap_starts[i] + w]++;
          end
        end
      end
      unwritten = 0;
      merged = 0;
      for (int w = 0; w < wr_count; w++) begin
        if (slot_written[w] == 0) begin
          unwritten++;
        end
        if (slot_written[w] != 0 && covered[w] != 0) begin
          merged++;
        end
        if (covered[w] > 1 || slot_written[w] + covered[w] == 0 || (slot_written[w] != 0 && covered[w] != 0 && !gap_fifo_filled)) begin
          $display("FAIL slot %0d written %0d times and in %0d gap records", w, slot_written[w], covered[w]);
          errors++;
        end
      end
      $display("clocking: %0d slots, %0d written, %0d in %0d gap records, %0d written slots inside records merged while the FIFO was full",
               wr_count, words_written, unwritten, gaps_seen, merged);
    end

    if (executed_data.size() != accepted_data.size()) begin
      $display("FAIL %0d writes accepted, %0d executed", accepted_data.size(), executed_data.size());
      errors++;
    end else begin
      foreach (accepted_data[i]) begin
        if (accepted_data[i] != executed_data[i]) begin
          $display("FAIL write %0d executed with %h, accepted %h", i, executed_data[i], accepted_data[i]);
          errors++;
        end
      end
    end
    $display("clocking: %0d writes accepted and executed once each", accepted_data.size());

    // Scan mode opens every root gate and takes every reset from por_n
    $display("clocking: test mode");
    test_mode = 1'b1;
    pm_stop_req = 3'b101;
    #2000;
    gated_edges[0] = 0;
    gated_edges[2] = 0;
    watch_stopped = 3'b101;
    por_n = 1'b0;
    #1;
    for (int domain = 0; domain < 3; domain++) begin
      if (domain_rst_n(domain) || core_por_rst_n || ring_por_rst_n || smp_por_rst_n || ref_rst_n) begin
        $display("FAIL %s reset does not follow por_n in test mode", domain_name(domain));
        errors++;
      end
    end
    #400;
    if (gated_edges[0] == 0 || gated_edges[2] == 0) begin
      $display("FAIL root gates closed in test mode");
      errors++;
    end
    por_n = 1'b1;
    #1;
    if (!domain_rst_n(0) || !domain_rst_n(2) || !smp_rst_n) begin
      $display("FAIL resets do not follow por_n in test mode");
      errors++;
    end
    watch_stopped = '0;

    if (errors == 0) begin
      $display("clocking: PASS");
    end else begin
      $display("clocking: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Check the control outputs for unknowns once reset has acted
  logic x_check = 1'b0;

  initial begin
    #1000;
    x_check = 1'b1;
  end

  always @(posedge ref_clk) begin
    if (x_check && (^{pm_stop_ack, ring_out_frame, ring_out_data, stopped_ref, core_drain_req, smp_drain_req, ring_drain_req} === 1'bx)) begin
      $display("FAIL unknown on a control output at %0t: ack %b ring %b %h stopped %b drain %b%b%b", $time, pm_stop_ack, ring_out_frame, ring_out_data, stopped_ref, core_drain_req, smp_drain_req, ring_drain_req);
      errors++;
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("clocking: FAIL watchdog");
    $finish;
  end
