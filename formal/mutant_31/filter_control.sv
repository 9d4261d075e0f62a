module filter_control (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   frame_done,
  input wire [127:0] rd_data,
  input wire [95:0]  taps
);

  wire        processing;
  wire        start_pulse;
  wire        read_active;
  wire        read_gap;
  wire [9:0]  read_word;
  wire [3:0]  read_enable;
  wire [3:0]  read_delay;
  wire [10:0] load_index;
  wire        bin_valid;
  wire        product_valid;
  wire        y_valid_q;
  wire [10:0] y_index;
  wire [11:0] holds;

  filter_copy u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_done    (frame_done),
    .rd_data       (rd_data),
    .taps          (taps),
    .processing    (processing),
    .start_pulse   (start_pulse),
    .read_active   (read_active),
    .read_gap      (read_gap),
    .read_word     (read_word),
    .read_enable   (read_enable),
    .read_delay    (read_delay),
    .load_index    (load_index),
    .bin_valid     (bin_valid),
    .product_valid (product_valid),
    .y_valid_q     (y_valid_q),
    .y_index       (y_index)
  );

  filter_rules u_rules (
    .processing    (processing),
    .start_pulse   (start_pulse),
    .read_active   (read_active),
    .read_gap      (read_gap),
    .read_word     (read_word),
    .read_enable   (read_enable),
    .read_delay    (read_delay),
    .load_index    (load_index),
    .bin_valid     (bin_valid),
    .product_valid (product_valid),
    .y_valid_q     (y_valid_q),
    .y_index       (y_index),
    .holds         (holds)
  );

  initial assume (!rst_n);

  always @* assert (holds[0]);
  always @* assert (holds[1]);
  always @* assert (holds[2]);
  always @* assert (holds[3]);
  always @* assert (holds[4]);
  always @* assert (holds[5]);
  always @* assert (holds[6]);
  always @* assert (holds[7]);
  always @* assert (holds[8]);
  always @* assert (holds[9]);
  always @* assert (holds[10]);
  always @* assert (holds[11]);

endmodule
