// Register bridge

module reg_bridge
  import l2corr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                por_rst_n,
  input  logic                reset_hold,

  input  logic                req_toggle,
  input  logic                req_write,
  input  logic [23:0]         req_addr,
  input  logic [63:0]         req_wdata,
  output logic                served_toggle,
  output logic [63:0]         rsp_rdata,
  output logic [2:0]          rsp_status,

  input  logic                drain_req,
  output logic                core_ready,
  output logic                idle,

  output logic [CHANNELS-1:0] chan_enable,
  output logic [CHANNELS-1:0] chan_pos_load,
  output logic [47:0]         chan_pos_value,
  output logic [CHANNELS-1:0] chan_restart,
  output logic [CHANNELS-1:0] replay_cancel,
  input  logic [CHANNELS-1:0] chan_busy,
  input  logic [CHANNELS-1:0] replay_busy,

  output logic                ctx_b_req,
  output logic                ctx_b_we,
  output logic [7:0]          ctx_b_addr,
  output logic [63:0]         ctx_b_wdata,
  input  logic                ctx_b_gnt,
  input  logic                ctx_b_rvalid,
  input  logic [63:0]         ctx_b_rdata,

  output logic                prod_b_req,
  output logic [10:0]         prod_b_addr,
  input  logic                prod_b_gnt,
  input  logic                prod_b_rvalid,
  input  logic [63:0]         prod_b_rdata,

  output logic [27:0]         l1_if_rate,
  output logic [27:0]         l2_if_rate,
  output logic [31:0]         epoch_period,
  output logic                epoch_period_toggle,
  input  logic                epoch_valid,
  input  logic [47:0]         epoch_index,
  input  logic [7:0]          epoch_seq,
  input  logic [31:0]         wr_count,

  output logic                stat_req,
  output logic [3:0]          stat_sel,
  output logic [CHANNELS-1:0] stat_clear,
  input  logic                stat_valid,
  input  logic [47:0]         stat_pos,
  input  logic [7:0]          stat_flags,
  input  logic [15:0]         stat_gap_len,
  input  logic [31:0]         stat_lost_len,
  input  logic [7:0]          stat_seqs,

  input  logic                gap_pop,
  input  logic [31:0]         gap_start,
  input  logic [15:0]         gap_len,
  input  logic                gap_event,
  input  logic                overrun_event,
  input  logic                dump_event_0,
  input  logic [3:0]          dump_chan_0,
  input  logic                dump_event_1,
  input  logic [3:0]          dump_chan_1,
  input  logic                ring_error_valid,
  input  logic [15:0]         ring_error_count,

  input  logic [1:0]          eng_busy,
  input  logic [1:0]          eng_swap_idle,
  output logic                irq
);

  localparam logic [63:0] ID_VALUE = 64'h4C32_434F_5252_0001;
  localparam logic [2:0]  STATUS_DONE = 3'd1;
  localparam logic [2:0]  STATUS_ERROR = 3'd7;
  localparam logic [19:0] IRQ_PRESENT = {4'hF, 16'(CHANNELS'('1))};

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CHAN_ENABLE = 4'h1;
  localparam logic [3:0] ADDR_IRQ_STATUS = 4'h2;
  localparam logic [3:0] ADDR_IRQ_MASK = 4'h3;
  localparam logic [3:0] ADDR_L1_IF_RATE = 4'h4;
  localparam logic [3:0] ADDR_L2_IF_RATE = 4'h5;
  localparam logic [3:0] ADDR_EPOCH_PERIOD = 4'h6;
  localparam logic [3:0] ADDR_EPOCH_INDEX = 4'h7;
  localparam logic [3:0] ADDR_WR_COUNT = 4'h8;
  localparam logic [3:0] ADDR_LOAD_BUSY = 4'h9;
  localparam logic [3:0] ADDR_LOAD_TOTAL = 4'hA;
  localparam logic [3:0] ADDR_SWAP_MAX = 4'hB;
  localparam logic [3:0] ADDR_GAP_LAST = 4'hC;
  localparam logic [3:0] ADDR_RING_ERRORS = 4'hD;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    STATUS_WAIT,
    CONTEXT,
    CONTEXT_WAIT,
    PRODUCT,
    PRODUCT_WAIT,
    ENABLE_NEXT,
    ENABLE_WAIT_BUSY,
    ENABLE_READ,
    ENABLE_READ_WAIT,
    ENABLE_SET
  } state_t;

  state_t              state;
  logic                taken_write;
  logic [23:0]         taken_addr;
  logic [63:0]         taken_wdata;
  logic [CHANNELS-1:0] enable_left;
  logic [3:0]          enable_chan;

  logic [19:0]         irq_status;
  logic [19:0]         irq_mask;
  logic [47:0]         epoch_index_seen;
  logic [7:0]          epoch_seq_seen;
  logic [47:0]         load_busy;
  logic [47:0]         load_total;
  logic [7:0]          swap_max;
  logic [1:0]          busy_held;
  logic [1:0]          swap_idle_held;
  logic                load_clear;
  logic [7:0]          swap_run [2];
  logic [31:0]         gap_last_start;
  logic [15:0]         gap_last_len;
  logic [15:0]         ring_errors;
  logic [16:0]         ring_error_sum;

  // Request decode, registered with the request
  logic [3:0]          word;
  logic [3:0]          channel;
  logic [15:0]         select;
  logic                is_register;
  logic                is_status;
  logic                is_lost;
  logic                is_absent;
  logic                is_context;
  logic                is_product;
  logic                register_writable;
  logic                context_owned;
  logic [63:0]         register_value;
  logic [63:0]         status_value;

  logic                finish;
  logic [2:0]          finish_status;
  logic [63:0]         finish_data;
  logic                finish_held;
  logic [2:0]          finish_held_status;
  logic [63:0]         finish_held_data;
  logic                register_write;
  logic                enable_found;
  logic [3:0]          enable_first;
  logic [19:0]         irq_set;
  logic [19:0]         irq_clear;
  logic [7:0]          swap_candidate [2];

  assign word = taken_addr[3:0];
  assign channel = taken_addr[7:4];

  // Decode the request as it is taken
  // The decode is registered with the address because its outputs fan out to every data bit of the
  // register read mux and the response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      is_register <= 1'b0;
      is_status <= 1'b0;
      is_lost <= 1'b0;
      is_absent <= 1'b0;
      is_context <= 1'b0;
      is_product <= 1'b0;
      register_writable <= 1'b0;
    end else if (state == IDLE) begin
      select <= 16'd1 << req_addr[3:0];
      is_register <= (req_addr[23:4] == 20'h0) && (req_addr[3:0] <= ADDR_RING_ERRORS);
      is_status <= (req_addr[23:4] == 20'h1) && (int'(req_addr[3:0]) < CHANNELS);
      is_lost <= (req_addr[23:4] == 20'h2) && (int'(req_addr[3:0]) < CHANNELS);
      is_absent <= ((req_addr[23:4] == 20'h1) || (req_addr[23:4] == 20'h2)) && (int'(req_addr[3:0]) >= CHANNELS);
      is_context <= (req_addr[23:8] == 16'h0010) && (int'(req_addr[7:4]) < CHANNELS);
      is_product <= (req_addr[23:11] == 13'h0004);
      register_writable <= (req_addr[3:0] == ADDR_IRQ_STATUS) || (req_addr[3:0] == ADDR_IRQ_MASK)
                        || (req_addr[3:0] == ADDR_L1_IF_RATE) || (req_addr[3:0] == ADDR_L2_IF_RATE)
                        || (req_addr[3:0] == ADDR_EPOCH_PERIOD) || (req_addr[3:0] == ADDR_LOAD_TOTAL);
    end
  end

  // Allow command and configuration writes at any time, the rest only on an idle disabled channel
  assign context_owned = select[0] || select[13]
                      || (!chan_enable[channel] && !chan_busy[channel] && !replay_busy[channel]);

  // Read registers
  always_comb begin
    register_value = ({64{select[ADDR_ID]}} & ID_VALUE)
                   | ({64{select[ADDR_CHAN_ENABLE]}} & 64'(chan_enable))
                   | ({64{select[ADDR_IRQ_STATUS]}} & 64'(irq_status))
                   | ({64{select[ADDR_IRQ_MASK]}} & 64'(irq_mask))
                   | ({64{select[ADDR_L1_IF_RATE]}} & 64'(l1_if_rate))
                   | ({64{select[ADDR_L2_IF_RATE]}} & 64'(l2_if_rate))
                   | ({64{select[ADDR_EPOCH_PERIOD]}} & 64'(epoch_period))
                   | ({64{select[ADDR_EPOCH_INDEX]}} & {8'h00, epoch_seq_seen, epoch_index_seen})
                   | ({64{select[ADDR_WR_COUNT]}} & 64'(wr_count))
                   | ({64{select[ADDR_LOAD_BUSY]}} & 64'(load_busy))
                   | ({64{select[ADDR_LOAD_TOTAL]}} & 64'(load_total))
                   | ({64{select[ADDR_SWAP_MAX]}} & 64'(swap_max))
                   | ({64{select[ADDR_GAP_LAST]}} & {16'h0000, gap_last_start, gap_last_len})
                   | ({64{select[ADDR_RING_ERRORS]}} & 64'(ring_errors));
  end

  always_comb begin
    if (taken_addr[5]) begin
      status_value = {16'h0000, stat_gap_len, stat_lost_len};
    end else begin
      status_value = {2'b00, stat_flags[4], chan_enable[stat_sel], replay_busy[stat_sel], chan_busy[stat_sel],
                      stat_flags[1:0], stat_seqs, stat_pos};
    end
  end

  // Pick the lowest channel still to enable
  always_comb begin
    enable_found = 1'b0;
    enable_first = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (enable_left[c]) begin
        enable_found = 1'b1;
        enable_first = 4'(c);
      end
    end
  end

  // Complete a request
  always_comb begin
    finish = 1'b0;
    finish_status = STATUS_DONE;
    finish_data = '0;
    register_write = 1'b0;
    case (state)
      DECODE: begin
        if (is_register) begin
          if (!taken_write) begin
            finish = 1'b1;
            finish_data = register_value;
          end else if (register_writable) begin
            finish = 1'b1;
            register_write = 1'b1;
          end else if (word != ADDR_CHAN_ENABLE) begin
            finish = 1'b1;
            finish_status = STATUS_ERROR;
          end
        end else if (is_status) begin
          finish = taken_write;
        end else if (is_absent) begin
          finish = 1'b1;
        end else if (is_context) begin
          if (word == 4'd15) begin
            finish = 1'b1;
            finish_status = taken_write ? STATUS_ERROR : STATUS_DONE;
          end else if (taken_write && !context_owned) begin
            finish = 1'b1;
            finish_status = STATUS_ERROR;
          end
        end else if (is_product) begin
          if (taken_write) begin
            finish = 1'b1;
            finish_status = STATUS_ERROR;
          end
        end else if (!is_lost || taken_write) begin
          finish = 1'b1;
          finish_status = STATUS_ERROR;
        end
      end
      STATUS_WAIT: begin
        finish = stat_valid;
        finish_data = status_value;
      end
      CONTEXT: begin
        finish = taken_write && ctx_b_gnt;
      end
      CONTEXT_WAIT: begin
        finish = ctx_b_rvalid;
        finish_data = ctx_b_rdata;
      end
      PRODUCT_WAIT: begin
        finish = prod_b_rvalid;
        finish_data = prod_b_rdata;
      end
      ENABLE_NEXT: begin
        finish = !enable_found;
      end
      default: begin
      end
    endcase
  end

  // Hold the response through a core soft reset
  // The finished response is registered once before it is loaded, so the wide load enable comes from a
  // flop. A response already finished is still served if a soft reset falls in between. Nothing is
  // taken while the reset's clear runs through the bridge.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      finish_held <= 1'b0;
      finish_held_status <= '0;
      finish_held_data <= '0;
      served_toggle <= 1'b0;
      rsp_status <= '0;
      rsp_rdata <= '0;
    end else begin
      finish_held <= finish && !reset_hold;
      if (finish && !reset_hold) begin
        finish_held_status <= finish_status;
        finish_held_data <= finish_data;
      end
      if (finish_held) begin
        served_toggle <= ~served_toggle;
        rsp_status <= finish_held_status;
        rsp_rdata <= finish_held_data;
      end
    end
  end

  // Drive the context and product ports
  always_comb begin
    ctx_b_req = 1'b0;
    ctx_b_we = 1'b0;
    ctx_b_addr = taken_addr[7:0];
    ctx_b_wdata = taken_wdata;
    if (state == CONTEXT) begin
      ctx_b_req = 1'b1;
      ctx_b_we = taken_write;
    end else if (state == ENABLE_READ) begin
      ctx_b_req = 1'b1;
      ctx_b_addr = {enable_chan, 4'd14};
    end
  end

  assign prod_b_req = (state == PRODUCT);
  assign prod_b_addr = taken_addr[10:0];

  // Sequence requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      taken_write <= 1'b0;
      taken_addr <= '0;
      taken_wdata <= '0;
      stat_req <= 1'b0;
      stat_sel <= '0;
      stat_clear <= '0;
      enable_left <= '0;
      enable_chan <= '0;
      chan_enable <= '0;
      chan_pos_load <= '0;
      chan_pos_value <= '0;
      chan_restart <= '0;
      replay_cancel <= '0;
    end else begin
      stat_req <= 1'b0;
      stat_clear <= '0;
      chan_pos_load <= '0;
      chan_restart <= '0;
      replay_cancel <= '0;

      case (state)
        IDLE: begin
          if ((req_toggle != served_toggle) && !finish_held) begin
            taken_write <= req_write;
            taken_addr <= req_addr;
            taken_wdata <= req_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (finish) begin
            state <= IDLE;
            if (is_status) begin
              stat_clear <= CHANNELS'(1) << word;
            end
          end else if (is_register) begin
            // Cancel disabled channels at once and enable new ones one by one
            replay_cancel <= chan_enable & ~taken_wdata[CHANNELS-1:0];
            chan_enable <= chan_enable & taken_wdata[CHANNELS-1:0];
            enable_left <= taken_wdata[CHANNELS-1:0] & ~chan_enable;
            state <= ENABLE_NEXT;
          end else if (is_status || is_lost) begin
            stat_sel <= word;
            stat_req <= 1'b1;
            state <= STATUS_WAIT;
          end else if (is_context) begin
            state <= CONTEXT;
          end else begin
            state <= PRODUCT;
          end
        end

        STATUS_WAIT: begin
          if (finish) begin
            state <= IDLE;
          end
        end

        CONTEXT: begin
          if (ctx_b_gnt && taken_write) begin
            state <= IDLE;
          end else if (ctx_b_gnt) begin
            state <= CONTEXT_WAIT;
          end
        end

        CONTEXT_WAIT: begin
          if (ctx_b_rvalid) begin
            state <= IDLE;
          end
        end

        PRODUCT: begin
          if (prod_b_gnt) begin
            state <= PRODUCT_WAIT;
          end
        end

        PRODUCT_WAIT: begin
          if (prod_b_rvalid) begin
            state <= IDLE;
          end
        end

        ENABLE_NEXT: begin
          if (enable_found) begin
            enable_chan <= enable_first;
            state <= ENABLE_WAIT_BUSY;
          end else begin
            state <= IDLE;
          end
        end

        ENABLE_WAIT_BUSY: begin
          if (!chan_busy[enable_chan] && !replay_busy[enable_chan]) begin
            state <= ENABLE_READ;
          end
        end

        ENABLE_READ: begin
          if (ctx_b_gnt) begin
            state <= ENABLE_READ_WAIT;
          end
        end

        ENABLE_READ_WAIT: begin
          if (ctx_b_rvalid) begin
            chan_pos_value <= ctx_b_rdata[47:0];
            chan_pos_load <= CHANNELS'(1) << enable_chan;
            chan_restart <= CHANNELS'(1) << enable_chan;
            state <= ENABLE_SET;
          end
        end

        default: begin
          chan_enable[enable_chan] <= 1'b1;
          enable_left[enable_chan] <= 1'b0;
          state <= ENABLE_NEXT;
        end
      endcase
    end
  end

  assign idle = (state == IDLE) && (req_toggle == served_toggle) && !finish_held;

  // Refuse new requests while draining
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !drain_req;
    end
  end

  // Write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
      l1_if_rate <= '0;
      l2_if_rate <= '0;
    end else if (register_write) begin
      case (word)
        ADDR_IRQ_MASK: irq_mask <= taken_wdata[19:0] & IRQ_PRESENT;
        ADDR_L1_IF_RATE: l1_if_rate <= taken_wdata[27:0];
        ADDR_L2_IF_RATE: l2_if_rate <= taken_wdata[27:0];
        default: begin
        end
      endcase
    end
  end

  // Keep the epoch period and the last epoch through a core soft reset, because the time base
  // keeps running on ref_clk
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      epoch_period <= '0;
      epoch_period_toggle <= 1'b0;
      epoch_index_seen <= '0;
      epoch_seq_seen <= '0;
    end else begin
      if (register_write && select[ADDR_EPOCH_PERIOD] && !reset_hold) begin
        epoch_period <= taken_wdata[31:0];
        epoch_period_toggle <= ~epoch_period_toggle;
      end
      if (epoch_valid) begin
        epoch_index_seen <= epoch_index;
        epoch_seq_seen <= epoch_seq;
      end
    end
  end

  // Collect interrupt events

  always_comb begin
    irq_set = '0;
    if (dump_event_0) irq_set[5'(dump_chan_0)] = 1'b1;
    if (dump_event_1) irq_set[5'(dump_chan_1)] = 1'b1;
    irq_set[16] = epoch_valid;
    irq_set[17] = gap_event;
    irq_set[18] = overrun_event;
    irq_set[19] = ring_error_valid;
  end

  assign irq_clear = (register_write && select[ADDR_IRQ_STATUS]) ? taken_wdata[19:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_mask);
    end
  end

  // Latch gap and ring error status
  assign ring_error_sum = {1'b0, ring_errors} + {1'b0, ring_error_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_last_start <= '0;
      gap_last_len <= '0;
      ring_errors <= '0;
    end else begin
      if (gap_pop) begin
        gap_last_start <= gap_start;
        gap_last_len <= gap_len;
      end
      if (ring_error_valid) begin
        ring_errors <= ring_error_sum[16] ? 16'hFFFF : ring_error_sum[15:0];
      end
    end
  end

  // Register the counter inputs and the clear
  // The engines sit across the die from the bridge, and the clear decodes a request, so both get a
  // cycle of their own to keep them out of the 48-bit counter paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_held <= '0;
      swap_idle_held <= '0;
      load_clear <= 1'b0;
    end else begin
      busy_held <= eng_busy;
      swap_idle_held <= eng_swap_idle;
      load_clear <= register_write && select[ADDR_LOAD_TOTAL];
    end
  end

  // Count engine load and the longest swap stall
  // Extend each engine's idle run, holding at 255
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      swap_candidate[e] = {8{swap_idle_held[e]}} & (swap_run[e] + 8'(~&swap_run[e]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= '0;
      load_total <= '0;
      swap_max <= '0;
      swap_run[0] <= '0;
      swap_run[1] <= '0;
    end else if (load_clear) begin
      load_busy <= '0;
      load_total <= '0;
      swap_max <= '0;
      swap_run[0] <= '0;
      swap_run[1] <= '0;
    end else begin
      load_busy <= load_busy + 48'(busy_held[0]) + 48'(busy_held[1]);
      load_total <= load_total + 48'd1;
      swap_run[0] <= swap_candidate[0];
      swap_run[1] <= swap_candidate[1];
      if (swap_candidate[0] > swap_max && swap_candidate[0] >= swap_candidate[1]) begin
        swap_max <= swap_candidate[0];
      end else if (swap_candidate[1] > swap_max) begin
        swap_max <= swap_candidate[1];
      end
    end
  end

endmodule
