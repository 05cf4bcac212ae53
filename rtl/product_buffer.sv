// Product buffer

module product_buffer
  import l2corr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // engine 0 products
  input  logic                prod_0_valid,
  input  logic [3:0]          prod_0_chan,
  input  logic [31:0]         prod_0_data,
  output logic                prod_0_ready,

  // engine 1 products
  input  logic                prod_1_valid,
  input  logic [3:0]          prod_1_chan,
  input  logic [31:0]         prod_1_data,
  output logic                prod_1_ready,

  // replay reads
  input  logic                prod_r_req,
  input  logic [3:0]          prod_r_chan,
  input  logic [7:0]          prod_r_index,
  output logic                prod_r_gnt,
  output logic                prod_r_rvalid,
  output logic [31:0]         prod_r_rdata,

  // register bridge reads
  input  logic                prod_b_req,
  input  logic [10:0]         prod_b_addr,
  output logic                prod_b_gnt,
  output logic                prod_b_rvalid,
  output logic [63:0]         prod_b_rdata,

  input  logic [CHANNELS-1:0] chan_restart,
  output logic                replay_kick,
  output logic [3:0]          replay_kick_chan,
  output logic [7:0]          replay_kick_oldest,

  // product SRAM wrappers
  output logic                mem_0_en,
  output logic                mem_0_we,
  output logic [8:0]          mem_0_addr,
  output logic [63:0]         mem_0_wdata,
  output logic [63:0]         mem_0_mask,
  input  logic [63:0]         mem_0_rdata,
  output logic                mem_1_en,
  output logic                mem_1_we,
  output logic [8:0]          mem_1_addr,
  output logic [63:0]         mem_1_wdata,
  output logic [63:0]         mem_1_mask,
  input  logic [63:0]         mem_1_rdata,
  output logic                mem_2_en,
  output logic                mem_2_we,
  output logic [8:0]          mem_2_addr,
  output logic [63:0]         mem_2_wdata,
  output logic [63:0]         mem_2_mask,
  input  logic [63:0]         mem_2_rdata,
  output logic                mem_3_en,
  output logic                mem_3_we,
  output logic [8:0]          mem_3_addr,
  output logic [63:0]         mem_3_wdata,
  output logic [63:0]         mem_3_mask,
  input  logic [63:0]         mem_3_rdata,

  output logic                idle
);

  localparam int MEMORIES = 4;
  localparam logic [6:0] KICK_PRODUCTS = 7'd125;

  // Engine entries
  logic        entry_valid [2];
  logic [3:0]  entry_chan [2];
  logic [31:0] entry_data [2];
  logic [7:0]  entry_index [2];
  logic        entry_counted [2];

  logic [7:0]  write_index [CHANNELS];
  logic [6:0]  new_count [CHANNELS];

  logic        take_0;
  logic        take_1;

  logic        move_active;
  logic        move_from_1;
  logic [3:0]  move_chan;
  logic [7:0]  move_slot;

  // Write stage, so every macro write input comes straight from a flop
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_upper;
  logic [3:0]  write_lower;
  logic [3:0]  write_chan;
  logic [7:0]  write_slot;
  logic        write_counted;

  logic [1:0]  bridge_memory;
  logic [1:0]  replay_memory;

  logic        mem_en [MEMORIES];
  logic        mem_we [MEMORIES];
  logic [8:0]  mem_addr [MEMORIES];
  logic [63:0] mem_wdata [MEMORIES];
  logic [63:0] mem_mask [MEMORIES];
  logic [63:0] mem_rdata [MEMORIES];

  logic        bridge_valid_1;
  logic [1:0]  bridge_memory_1;
  logic        bridge_valid_2;
  logic [1:0]  bridge_memory_2;
  logic        replay_valid_1;
  logic [2:0]  replay_slot_1;
  logic        replay_valid_2;
  logic [2:0]  replay_slot_2;

  logic [63:0] replay_word;

  // Accept products into empty entries
  assign prod_0_ready = !entry_valid[0];
  assign prod_1_ready = !entry_valid[1];
  assign take_0 = prod_0_valid && prod_0_ready;
  assign take_1 = prod_1_valid && prod_1_ready;

  // Move one entry to the write stage, engine 0 first
  assign move_active = entry_valid[0] || entry_valid[1];
  assign move_from_1 = !entry_valid[0];
  assign move_chan = move_from_1 ? entry_chan[1] : entry_chan[0];
  assign move_slot = move_from_1 ? entry_index[1] : entry_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
      write_address <= 9'd0;
      write_data <= 32'd0;
      write_upper <= 4'd0;
      write_lower <= 4'd0;
      write_chan <= 4'd0;
      write_slot <= 8'd0;
      write_counted <= 1'b0;
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        write_enable[m] <= move_active && (move_chan[1:0] == 2'(m));
        write_upper[m] <= move_active && (move_chan[1:0] == 2'(m)) && move_slot[0];
        write_lower[m] <= move_active && (move_chan[1:0] == 2'(m)) && !move_slot[0];
      end
      if (move_active) begin
        write_address <= {move_chan[3:2], move_slot[7:1]};
        write_data <= move_from_1 ? entry_data[1] : entry_data[0];
        write_chan <= move_chan;
        write_slot <= move_slot;
      end
      write_counted <= move_active
                    && (move_from_1 ? entry_counted[1] : entry_counted[0])
                    && !chan_restart[move_chan];
    end
  end

  assign bridge_memory = prod_b_addr[10:9];
  assign replay_memory = prod_r_chan[1:0];

  // Grant reads where no write is going on
  assign prod_b_gnt = prod_b_req && !write_enable[bridge_memory];
  assign prod_r_gnt = prod_r_req
                    && !write_enable[replay_memory]
                    && !(prod_b_req && (bridge_memory == replay_memory));

  // Drive each macro
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      mem_en[m] = 1'b0;
      mem_we[m] = 1'b0;
      mem_addr[m] = 9'd0;
      mem_wdata[m] = {write_data, write_data};
      mem_mask[m] = {{32{write_upper[m]}}, {32{write_lower[m]}}};
      if (write_enable[m]) begin
        mem_en[m] = 1'b1;
        mem_we[m] = 1'b1;
        mem_addr[m] = write_address;
      end else if (prod_b_gnt && (bridge_memory == 2'(m))) begin
        mem_en[m] = 1'b1;
        mem_addr[m] = prod_b_addr[8:0];
      end else if (prod_r_gnt && (replay_memory == 2'(m))) begin
        mem_en[m] = 1'b1;
        mem_addr[m] = {prod_r_chan[3:2], prod_r_index[7:1]};
      end
    end
  end

  assign mem_0_en = mem_en[0];
  assign mem_0_we = mem_we[0];
  assign mem_0_addr = mem_addr[0];
  assign mem_0_wdata = mem_wdata[0];
  assign mem_0_mask = mem_mask[0];
  assign mem_1_en = mem_en[1];
  assign mem_1_we = mem_we[1];
  assign mem_1_addr = mem_addr[1];
  assign mem_1_wdata = mem_wdata[1];
  assign mem_1_mask = mem_mask[1];
  assign mem_2_en = mem_en[2];
  assign mem_2_we = mem_we[2];
  assign mem_2_addr = mem_addr[2];
  assign mem_2_wdata = mem_wdata[2];
  assign mem_2_mask = mem_mask[2];
  assign mem_3_en = mem_en[3];
  assign mem_3_we = mem_we[3];
  assign mem_3_addr = mem_addr[3];
  assign mem_3_wdata = mem_wdata[3];
  assign mem_3_mask = mem_mask[3];
  assign mem_rdata[0] = mem_0_rdata;
  assign mem_rdata[1] = mem_1_rdata;
  assign mem_rdata[2] = mem_2_rdata;
  assign mem_rdata[3] = mem_3_rdata;

  // Hold engine entries until written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_valid[e] <= 1'b0;
        entry_chan[e] <= 4'd0;
        entry_data[e] <= 32'd0;
        entry_index[e] <= 8'd0;
        entry_counted[e] <= 1'b0;
      end
    end else begin
      if (take_0) begin
        entry_valid[0] <= 1'b1;
        entry_chan[0] <= prod_0_chan;
        entry_data[0] <= prod_0_data;
        entry_index[0] <= write_index[prod_0_chan];
        entry_counted[0] <= !chan_restart[prod_0_chan];
      end else begin
        if (move_active && !move_from_1) begin
          entry_valid[0] <= 1'b0;
        end
        if (chan_restart[entry_chan[0]]) begin
          entry_counted[0] <= 1'b0;
        end
      end
      if (take_1) begin
        entry_valid[1] <= 1'b1;
        entry_chan[1] <= prod_1_chan;
        entry_data[1] <= prod_1_data;
        entry_index[1] <= write_index[prod_1_chan];
        entry_counted[1] <= !chan_restart[prod_1_chan];
      end else begin
        if (move_active && move_from_1) begin
          entry_valid[1] <= 1'b0;
        end
        if (chan_restart[entry_chan[1]]) begin
          entry_counted[1] <= 1'b0;
        end
      end
    end
  end

  // Advance the write slot of each channel, from slot 0 after an enable
  // A channel runs on one engine at a time, so both engines never deliver one channel in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_index[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_restart[c]) begin
          write_index[c] <= 8'd0;
        end else if ((take_0 && (prod_0_chan == 4'(c))) || (take_1 && (prod_1_chan == 4'(c)))) begin
          write_index[c] <= write_index[c] + 8'd1;
        end
      end
    end
  end

  // Count written products and kick the replay
  // Counting at the macro write means every product of a kick is already in the SRAM when replay reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        new_count[c] <= 7'd0;
      end
      replay_kick <= 1'b0;
      replay_kick_chan <= 4'd0;
      replay_kick_oldest <= 8'd0;
    end else begin
      replay_kick <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_restart[c]) begin
          new_count[c] <= 7'd0;
        end else if (write_counted && (write_chan == 4'(c))) begin
          if (new_count[c] == KICK_PRODUCTS - 7'd1) begin
            new_count[c] <= 7'd0;
            replay_kick <= 1'b1;
            replay_kick_chan <= write_chan;
            replay_kick_oldest <= write_slot - 8'(KICK_PRODUCTS - 7'd1);
          end else begin
            new_count[c] <= new_count[c] + 7'd1;
          end
        end
      end
    end
  end

  // Track reads through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_valid_1 <= 1'b0;
      bridge_memory_1 <= 2'd0;
      bridge_valid_2 <= 1'b0;
      bridge_memory_2 <= 2'd0;
      replay_valid_1 <= 1'b0;
      replay_slot_1 <= 3'd0;
      replay_valid_2 <= 1'b0;
      replay_slot_2 <= 3'd0;
    end else begin
      bridge_valid_1 <= prod_b_gnt;
      bridge_memory_1 <= bridge_memory;
      bridge_valid_2 <= bridge_valid_1;
      bridge_memory_2 <= bridge_memory_1;
      replay_valid_1 <= prod_r_gnt;
      replay_slot_1 <= {replay_memory, prod_r_index[0]};
      replay_valid_2 <= replay_valid_1;
      replay_slot_2 <= replay_slot_1;
    end
  end

  // Return read data
  assign prod_b_rvalid = bridge_valid_2;
  assign prod_b_rdata = mem_rdata[bridge_memory_2];
  assign prod_r_rvalid = replay_valid_2;
  assign replay_word = mem_rdata[replay_slot_2[2:1]];
  assign prod_r_rdata = replay_slot_2[0] ? replay_word[63:32] : replay_word[31:0];

  assign idle = !entry_valid[0] && !entry_valid[1] && (write_enable == 4'd0)
             && !bridge_valid_1 && !bridge_valid_2
             && !replay_valid_1 && !replay_valid_2
             && !replay_kick;

endmodule
