// Sample driver and ring write monitor

  localparam int MAX_SAMPLES = 1 << 20;

  logic [3:0] sample_data  [MAX_SAMPLES];
  logic       sample_valid [MAX_SAMPLES];
  int         next_edge = 0;
  int         valid_percent = 100;
  int         force_invalid = 0;
  byte        slot_written [MAX_SAMPLES / 16];
  int         words_written = 0;
  int         epoch_edge = -1;

  // Present sample e-2 ahead of smp_clk edge e
  always @(negedge smp_clk) begin
    if (smp_running) begin
      next_edge++;
      if (next_edge >= 2 && next_edge - 2 < MAX_SAMPLES) begin
        sample_data[next_edge - 2]  = 4'($urandom);
        sample_valid[next_edge - 2] = (force_invalid == 0) && (($urandom % 100) < valid_percent);
        smp_data  <= sample_data[next_edge - 2];
        smp_valid <= sample_valid[next_edge - 2];
      end
    end
  end

  function automatic logic [63:0] packed_word(int slot);
    logic [31:0] l1;
    logic [31:0] l2;
    for (int lane = 0; lane < 16; lane++) begin
      l1[31 - lane] = sample_data[16 * slot + lane][1];
      l1[15 - lane] = sample_data[16 * slot + lane][0];
      l2[31 - lane] = sample_data[16 * slot + lane][3];
      l2[15 - lane] = sample_data[16 * slot + lane][2];
    end
    return {l2, l1};
  endfunction

  // Check every ring write against the sample stream
  always @(posedge smp_clk_gated) begin
    if (smp_running && ring_wr_en) begin
      int slot;
      slot = (next_edge - 19) / 16;
      if ((next_edge - 19) % 16 != 0) begin
        $display("FAIL ring write at smp edge %0d is not on a word boundary", next_edge);
        errors++;
      end else if (ring_wr_addr != 9'(slot)) begin
        $display("FAIL slot %0d written at address %0d", slot, ring_wr_addr);
        errors++;
      end else if ({ring_l2_wdata, ring_l1_wdata} != packed_word(slot)) begin
        $display("FAIL slot %0d data %h expected %h", slot, {ring_l2_wdata, ring_l1_wdata}, packed_word(slot));
        errors++;
      end else begin
        for (int lane = 0; lane < 16; lane++) begin
          if (!sample_valid[16 * slot + lane]) begin
            $display("FAIL slot %0d written with an invalid sample at lane %0d", slot, lane);
            errors++;
          end
        end
        if (slot_written[slot] != 0) begin
          $display("FAIL slot %0d written twice", slot);
          errors++;
        end
        slot_written[slot] = 1;
        words_written++;
      end
    end
  end

  // Note when a gap record had to wait for room
  logic gap_fifo_filled = 1'b0;

  always @(posedge smp_clk) begin
    if (u_smp_capture.close && u_smp_capture.gap_end && gap_full) begin
      gap_fifo_filled = 1'b1;
    end
  end

  // Note the smp edge at which the time base flips its epoch toggle
  logic epoch_toggle_ref_last = 1'b0;

  always @(posedge ref_clk) begin
    if (epoch_toggle_ref != epoch_toggle_ref_last) begin
      epoch_edge = next_edge;
    end
    epoch_toggle_ref_last <= epoch_toggle_ref;
  end
