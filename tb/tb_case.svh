// Case files and the sample driver

localparam int MAX_SAMPLES = 262144;
localparam int MAX_SETUP = 4096;
localparam int MAX_DUMPS = 4096;
localparam int MAX_PRODUCTS = 4096;
localparam int REPLAY_LINES = 127;

// Case contents
string case_name = "";
logic [7:0] case_samples [0:MAX_SAMPLES-1];
logic [63:0] case_setup [0:MAX_SETUP-1];
logic [63:0] case_dumps [0:MAX_DUMPS-1];
logic [31:0] case_dump_counts [0:CHANNELS-1];
logic [31:0] case_products [0:MAX_PRODUCTS-1];
logic [31:0] case_product_counts [0:CHANNELS-1];
logic [63:0] case_ctx [0:16*CHANNELS-1];
logic [47:0] case_pos [0:CHANNELS-1];
logic [31:0] case_meta [0:31];
logic [63:0] case_replay [0:CHANNELS*REPLAY_LINES-1];
logic [47:0] case_marks [0:3*CHANNELS-1];
logic [63:0] case_ctx_mask [0:15];
logic [47:0] case_ca_epochs [0:CHANNELS-1];

// Facts taken from the case
int sample_count = 0;
bit replay_on = 1'b0;
bit replay_vectors_loaded = 1'b0;
logic [15:0] replay_mask = '0;
logic [15:0] enable_mask = '0;
logic [63:0] setup_ctx [0:16*CHANNELS-1];
logic [63:0] setup_irq_mask = '0;
logic [63:0] setup_l1_if = '0;
logic [63:0] setup_l2_if = '0;
logic [63:0] setup_epoch_period = '0;
int dump_offset [0:CHANNELS-1];
logic [47:0] pos_word [0:CHANNELS-1];
int product_offset [0:CHANNELS-1];

int invalid_index = -1;

// Drive the sample for each smp_clk edge
// Line k of the case is sampled at edge k + 2 + sample_offset; before that the pre-roll repeats the case.
initial forever begin
  int index;
  int line;
  logic [7:0] value;

  @(posedge smp_clk);
  smp_edges++;
  #(5.0);
  index = driven_index();
  line = index - sample_offset;
  value = '0;
  if (index >= 0 && sample_count > 0) begin
    if (line >= 0 && line < sample_count)
      value = case_samples[line];
    else if (line < 0)
      value = case_samples[index % sample_count];
  end
  if (smp_valid_low || index == invalid_index)
    value[4] = 1'b0;
  smp_valid = value[4];
  smp_data = value[3:0];
end

// Read one case folder
task automatic load_case(input string name);
  string folder;
  int end_line;
  logic [23:0] address;
  logic [63:0] data;

  case_name = name;
  folder = {"tests/cases/", name, "/"};
  for (int i = 0; i < MAX_SAMPLES; i++)
    case_samples[i] = '0;
  for (int i = 0; i < MAX_SETUP; i++)
    case_setup[i] = '0;
  for (int i = 0; i < 16 * CHANNELS; i++) begin
    case_ctx[i] = '0;
    setup_ctx[i] = '0;
  end
  for (int i = 0; i < CHANNELS; i++) begin
    case_dump_counts[i] = '0;
    case_product_counts[i] = '0;
    case_pos[i] = '0;
  end
  for (int i = 0; i < 32; i++)
    case_meta[i] = '0;

  $readmemh({folder, "meta.hex"}, case_meta);
  $readmemh({folder, "samples.hex"}, case_samples);
  $readmemh({folder, "setup.hex"}, case_setup);
  $readmemh({folder, "dump_counts.hex"}, case_dump_counts);
  $readmemh({folder, "expect_dumps.hex"}, case_dumps);
  $readmemh({folder, "product_counts.hex"}, case_product_counts);
  $readmemh({folder, "expect_products.hex"}, case_products);
  $readmemh({folder, "expect_ctx.hex"}, case_ctx);
  $readmemh({folder, "expect_pos.hex"}, case_pos);

  sample_count = case_meta[0];
  replay_on = case_meta[1][0];
  if (sample_count <= 0 || sample_count > MAX_SAMPLES) begin
    fail($sformatf("case %s gives %0d samples", name, sample_count));
    finish_run();
  end

  // Refuse a case made for another channel count or block length
  if (case_meta[10] != CHANNELS || case_meta[8] != 60 * SAMPLES_PER_CYCLE) begin
    fail($sformatf("case %s was made for %0d channels and %0d-sample blocks, the design has %0d and %0d",
                   name, case_meta[10], case_meta[8], CHANNELS, 60 * SAMPLES_PER_CYCLE));
    finish_run();
  end

  // Parse the setup writes
  end_line = -1;
  for (int i = 0; i + 1 < MAX_SETUP; i += 2) begin
    address = case_setup[i][23:0];
    data = case_setup[i + 1];
    if (address == 24'hFFFFFF) begin
      end_line = i;
      break;
    end
    if (address >= REG_CTX && address < REG_CTX + 16 * CHANNELS)
      setup_ctx[address - REG_CTX] = data;
    case (address)
      REG_CHAN_ENABLE:  enable_mask = data[15:0];
      REG_IRQ_MASK:     setup_irq_mask = data;
      REG_L1_IF_RATE:   setup_l1_if = data;
      REG_L2_IF_RATE:   setup_l2_if = data;
      REG_EPOCH_PERIOD: setup_epoch_period = data;
      default: ;
    endcase
  end
  if (end_line < 0)
    fail($sformatf("case %s: setup.hex has no end line", name));
  if (enable_mask == 0)
    fail($sformatf("case %s enables no channel", name));

  // Offsets of each channel in the expectation lists
  dump_offset[0] = 0;
  product_offset[0] = 0;
  for (int c = 1; c < CHANNELS; c++) begin
    dump_offset[c] = dump_offset[c - 1] + 2 * int'(case_dump_counts[c - 1]);
    product_offset[c] = product_offset[c - 1] + product_lines(c - 1);
  end

  replay_vectors_loaded = 1'b0;
  note($sformatf("case %s: %0d samples, channels %04h, replay %0d, %0d setup writes",
                 name, sample_count, enable_mask, replay_on, end_line / 2));
endtask

// Replay vectors, marks and the context mask exist only where the case has replay
task automatic load_replay_vectors();
  for (int i = 0; i < CHANNELS * REPLAY_LINES; i++)
    case_replay[i] = '0;
  for (int i = 0; i < 3 * CHANNELS; i++)
    case_marks[i] = '1;
  for (int w = 0; w < 16; w++)
    case_ctx_mask[w] = '0;
  $readmemh({"tests/cases/", case_name, "/replay_vectors.hex"}, case_replay);
  $readmemh({"tests/cases/", case_name, "/replay_marks.hex"}, case_marks);
  $readmemh({"tests/cases/", case_name, "/ctx_mask.hex"}, case_ctx_mask);
  if (case_ctx_mask[0] != '1 || case_ctx_mask[W_CMD_REPLAY] != '1 || case_ctx_mask[W_REPLAY0] != '1)
    fail($sformatf("case %s: ctx_mask.hex hides a command or replay word", case_name));
  replay_vectors_loaded = 1'b1;
endtask

// Planned C/A epochs exist only where a case puts one next to the measurement epoch
task automatic load_ca_epochs();
  for (int c = 0; c < CHANNELS; c++)
    case_ca_epochs[c] = '1;
  $readmemh({"tests/cases/", case_name, "/ca_epochs.hex"}, case_ca_epochs);
endtask

// Marks of the first replay post: what it can reach, from the model
function automatic bit post_marked(input int channel);
  return replay_vectors_loaded && replay_mask[channel] && case_marks[3 * channel] != '1;
endfunction

function automatic int first_post_product(input int channel);
  return post_marked(channel) ? int'(case_marks[3 * channel]) : 32'h7FFF_FFFF;
endfunction

function automatic int first_post_dump(input int channel);
  return post_marked(channel) ? int'(case_marks[3 * channel + 1]) : 32'h7FFF_FFFF;
endfunction

function automatic logic [47:0] earliest_landing(input int channel);
  return case_marks[3 * channel + 2];
endfunction

function automatic int product_lines(input int channel);
  return (case_product_counts[channel] > 256) ? 256 : int'(case_product_counts[channel]);
endfunction

function automatic logic [47:0] case_start(input int channel);
  return setup_ctx[channel * 16 + W_POS][47:0];
endfunction

function automatic int channel_count(input logic [15:0] mask);
  int count;

  count = 0;
  for (int c = 0; c < CHANNELS; c++)
    count += mask[c];
  return count;
endfunction

// Apply the setup writes
// position_shift moves every start position with the pre-roll; channel_mask limits the channels written
// and enabled. The enable is left out when hold_enable is set.
task automatic apply_setup(input int position_shift, input logic [15:0] channel_mask, input bit hold_enable);
  int writes;
  logic [23:0] address;
  logic [63:0] data;

  writes = 0;
  for (int i = 0; i + 1 < MAX_SETUP; i += 2) begin
    address = case_setup[i][23:0];
    data = case_setup[i + 1];
    if (address == 24'hFFFFFF)
      break;
    if (address >= REG_CTX && address < REG_CTX + 16 * CHANNELS) begin
      if (!channel_mask[(address - REG_CTX) / 16])
        continue;
      if ((address - REG_CTX) % 16 == W_POS) begin
        data[47:0] = data[47:0] + 48'(position_shift);
        pos_word[(address - REG_CTX) / 16] = data[47:0];
      end
    end
    if (address == REG_CHAN_ENABLE) begin
      if (hold_enable)
        continue;
      data = data & {48'h0, channel_mask};
    end
    if (address == REG_IRQ_MASK)
      data = data | 64'h1FFFF;
    if (address == REG_EPOCH_PERIOD)
      continue;
    cpu_write(address, data);
    writes++;
    if (writes % 64 == 0)
      note($sformatf("setup: %0d writes", writes));
  end
  note($sformatf("setup: %0d writes done", writes));
endtask

// Rewrite the global registers after a core reset
task automatic restore_registers();
  cpu_write(REG_L1_IF_RATE, setup_l1_if);
  cpu_write(REG_L2_IF_RATE, setup_l2_if);
  cpu_write(REG_EPOCH_PERIOD, setup_epoch_period);
  cpu_write(REG_IRQ_MASK, setup_irq_mask | 64'h1FFFF);
endtask

// Start the sample clock with line 0 at stream index offset
// The epoch period is written last, so the first epoch falls one period after sample 0 as the model places it.
task automatic start_stream(input int offset);
  if (setup_epoch_period != 0)
    cpu_write(REG_EPOCH_PERIOD, setup_epoch_period);
  sample_offset = offset;
  invalid_index = -1;
  smp_edge_limit = 32'h7FFF_FFFF;
  smp_clock_on = 1'b1;
  note($sformatf("sample stream started, case line 0 at index %0d", offset));
endtask

// Let the clock stop after the last case sample
// A few more edges flush the capture pipeline; fewer than needed to complete another word slot.
task automatic end_stream_at_case_end();
  int last_edge;
  int extra;

  extra = 15 - ((sample_offset + sample_count) % 16);
  if (extra > 6)
    extra = 6;
  last_edge = sample_offset + sample_count + 2 + extra;
  smp_edge_limit = last_edge;
  while (smp_edges < last_edge)
    #(1000.0);
  note($sformatf("sample stream ended after %0d edges", last_edge));
endtask

// Current stream index in samples
function automatic int stream_index();
  return captured_index();
endfunction
