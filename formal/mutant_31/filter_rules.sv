module filter_rules (
  input  wire        processing,
  input  wire        start_pulse,
  input  wire        read_active,
  input  wire        read_gap,
  input  wire [9:0]  read_word,
  input  wire [3:0]  read_enable,
  input  wire [3:0]  read_delay,
  input  wire [10:0] load_index,
  input  wire        bin_valid,
  input  wire        product_valid,
  input  wire        y_valid_q,
  input  wire [10:0] y_index,
  output wire [11:0] holds
);

  // bins asked for and not yet loaded, and products made in this frame
  wire [11:0] pending = {10'd0, read_delay[0], 1'b0} + {10'd0, read_delay[1], 1'b0} +
                        {10'd0, read_delay[2], 1'b0} + {11'd0, read_delay[3]};
  wire [11:0] products = (y_index == 11'd2047) ? 12'd0 : {1'b0, y_index} + 12'd1;
  wire [11:0] in_flight = {11'd0, bin_valid} + {11'd0, product_valid};

  // the read and product stages are empty whenever no frame is processed
  assign holds[0] = processing || (!read_active && read_enable == 4'd0 && read_delay == 4'd0 &&
    !bin_valid && !product_valid && !y_valid_q && !start_pulse && load_index == 11'd0 &&
    read_word == 10'd0 && !read_gap);

  // one word every second cycle
  assign holds[1] = read_gap == (read_enable != 4'd0);
  assign holds[2] = !(read_delay[0] && read_delay[1]) && !(read_delay[1] && read_delay[2]) &&
    !(read_delay[2] && read_delay[3]) && !(read_enable != 4'd0 && read_delay[0]);
  assign holds[3] = read_enable == 4'd0 || read_active;
  assign holds[4] = !read_active || processing;
  assign holds[5] = read_active || (read_word == 10'd0 && !read_gap);

  // bins asked for, loaded and multiplied
  assign holds[6] = !read_active || {1'b0, read_word, 1'b0} == {1'b0, load_index} + pending;
  assign holds[7] = !processing || read_active || {1'b0, load_index} + pending == 12'd2048 ||
    (load_index == 11'd0 && pending == 12'd0);
  assign holds[8] = !processing || load_index == y_index + 11'd1 + {10'd0, bin_valid} + {10'd0, product_valid};
  assign holds[9] = !read_active || products + in_flight == {1'b0, load_index};
  assign holds[10] = !y_valid_q || y_index[8:0] >= 9'd11;
  assign holds[11] = !(y_valid_q && read_active) || y_index != 11'd2047;

endmodule
