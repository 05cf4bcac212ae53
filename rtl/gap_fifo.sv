// Gap record FIFO

module gap_fifo #(
  parameter int WIDTH = 48
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  logic [WIDTH-1:0] entries [4];
  logic [2:0]       wr_bin;
  logic [2:0]       wr_gray;
  logic [2:0]       wr_bin_next;
  logic [2:0]       rd_bin;
  logic [2:0]       rd_gray;
  logic [2:0]       rd_bin_next;
  logic [2:0]       rd_gray_wr;
  logic [2:0]       wr_gray_rd;

  // Write side
  sync_cell #(
    .WIDTH (3)
  ) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign full        = (wr_gray == {~rd_gray_wr[2:1], rd_gray_wr[0]});
  assign wr_bin_next = wr_bin + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      for (int i = 0; i < 4; i++) begin
        entries[i] <= '0;
      end
    end else if (push && !full) begin
      entries[wr_bin[1:0]] <= push_data;
      wr_bin               <= wr_bin_next;
      wr_gray              <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Read side
  sync_cell #(
    .WIDTH (3)
  ) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign valid       = (rd_gray != wr_gray_rd);
  assign data        = entries[rd_bin[1:0]];
  assign rd_bin_next = rd_bin + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop && valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
