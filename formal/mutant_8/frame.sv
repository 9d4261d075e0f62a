module mutant_8_frame #(
  parameter WINDOW = 7'd127
) (
  input wire        core_clk,
  input wire        adc_clk,
  input wire        ring_clk,
  input wire        rst_n,
  input wire [1:0]  control,
  input wire        cap_wake_other,
  input wire        acc_wake_other,
  input wire        proc_wake,
  input wire        reg_wake,
  input wire        tx_wake,
  input wire [7:0]  adc_data,
  input wire        adc_shot,
  input wire [7:0]  shots_minus_one,
  input wire        frame_take,
  input wire        fl_rd_en,
  input wire [7:0]  fl_rd_addr,
  input wire [31:0] bank0_dout,
  input wire [31:0] bank1_dout
);

  wire       core_clk_root;
  wire       acc_clk;
  wire       cap_clk_free;
  wire       cap_clk;
  wire       cap_hard_rst_n;
  wire       cap_rst_n;
  wire       pipe_rst_n;
  wire       capture_wake;
  wire       fifo_wr_wake;
  wire       fifo_rd_wake;
  wire       acc_busy;
  wire       acc_busy_next;

  fwp_clock_reset u_clock_reset (
    .core_clk_in    (core_clk),
    .adc_clk_in     (adc_clk),
    .ring_clk_in    (ring_clk),
    .rst_n_in       (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_reset     (control[0]),
    .adc_reset      (control[1]),
    .cap_wake       (cap_wake_other | capture_wake | fifo_wr_wake),
    .acc_wake       (acc_wake_other | fifo_rd_wake | acc_busy),
    .proc_wake      (proc_wake),
    .reg_wake       (reg_wake),
    .tx_wake        (tx_wake),
    .core_clk       (core_clk_root),
    .acc_clk        (acc_clk),
    .proc_clk       (),
    .reg_clk        (),
    .cap_clk_free   (cap_clk_free),
    .cap_clk        (cap_clk),
    .rpt_clk_free   (),
    .tx_clk         (),
    .ring_clk       (),
    .core_rst_n     (),
    .pipe_rst_n     (pipe_rst_n),
    .cap_hard_rst_n (cap_hard_rst_n),
    .cap_rst_n      (cap_rst_n),
    .rpt_hard_rst_n (),
    .rpt_adc_reset  (),
    .ring_rst_n     ()
  );

  wire       wr_en;
  wire [9:0] wr_data;
  wire       wr_full;
  wire       rd_en;
  wire [9:0] rd_data;
  wire       rd_empty;
  wire       frame_done;

  fwp_capture u_capture (
    .clk_free          (cap_clk_free),
    .clk               (cap_clk),
    .hard_rst_n        (cap_hard_rst_n),
    .rst_n             (cap_rst_n),
    .adc_data          (adc_data),
    .adc_shot          (adc_shot),
    .fifo_wr_en        (wr_en),
    .fifo_wr_data      (wr_data),
    .fifo_full         (wr_full),
    .wake              (capture_wake),
    .late_strobes_gray ()
  );

  fwp_sample_fifo u_fifo (
    .wr_clk_free (cap_clk_free),
    .wr_clk      (cap_clk),
    .wr_rst_n    (cap_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_wake     (fifo_wr_wake),
    .rd_clk_free (core_clk_root),
    .rd_clk      (acc_clk),
    .rd_rst_n    (pipe_rst_n),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_empty    (rd_empty),
    .rd_wake     (fifo_rd_wake)
  );

  fwp_accumulate u_accumulate (
    .clk             (acc_clk),
    .rst_n           (pipe_rst_n),
    .fifo_empty      (rd_empty),
    .fifo_data       (rd_data),
    .fifo_rd_en      (rd_en),
    .shots_minus_one (shots_minus_one),
    .frame_done      (frame_done),
    .frame_take      (frame_take),
`ifdef BUSY_NEXT
    .busy_next       (acc_busy_next),
`else
    .busy            (acc_busy),
`endif
    .fl_rd_en        (fl_rd_en),
    .fl_rd_addr      (fl_rd_addr),
    .fl_rd_data      (),
    .bank0_a_men     (),
    .bank0_a_ren     (),
    .bank0_a_addr    (),
    .bank0_a_dout    (bank0_dout),
    .bank0_b_men     (),
    .bank0_b_wen     (),
    .bank0_b_addr    (),
    .bank0_b_din     (),
    .bank1_a_men     (),
    .bank1_a_ren     (),
    .bank1_a_addr    (),
    .bank1_a_dout    (bank1_dout),
    .bank1_b_men     (),
    .bank1_b_wen     (),
    .bank1_b_addr    (),
    .bank1_b_din     ()
  );

`ifdef BUSY_NEXT
  // the busy flag that fwp_core registers from the next value
  reg acc_busy_held;

  always @(posedge core_clk_root or negedge pipe_rst_n)
    if (!pipe_rst_n)
      acc_busy_held <= 1'b0;
    else
      acc_busy_held <= acc_busy_next;

  assign acc_busy = acc_busy_held;
`endif

  // adc_clk edges since rst_n rose, as in miter.sv
  reg       first = 1'b1;
  reg       adc_last = 1'b0;
  reg [6:0] since_release = 7'd0;

  wire adc_rise = adc_clk & ~adc_last;
  wire window = since_release != WINDOW;

  always @($global_clock) begin
    first <= 1'b0;
    adc_last <= adc_clk;
    if (!rst_n)
      since_release <= 7'd0;
    else if (adc_rise && window)
      since_release <= since_release + 7'd1;
  end

  // capture and accumulator state, tied to the internals by the prove script
  (* keep *) wire        record_open;
  (* keep *) wire [8:0]  bin;
  (* keep *) wire [79:0] storage;
  (* keep *) wire [9:0]  take_data;
  (* keep *) wire        read_last;
  (* keep *) wire        add_last;

  wire no_last_bin = storage[9] == 1'b0 && storage[19] == 1'b0 && storage[29] == 1'b0 &&
                     storage[39] == 1'b0 && storage[49] == 1'b0 && storage[59] == 1'b0 &&
                     storage[69] == 1'b0 && storage[79] == 1'b0 && take_data[9] == 1'b0;

  wire end_written = wr_en && !wr_full && wr_data[9];

  always @* begin
    if (first)
      assume (!rst_n && !core_clk && !adc_clk && !ring_clk);
`ifdef CAPTURE
    // a record needs 512 adc_clk edges, so its last bin can't fall in the window
    assert (!window || (!end_written && (!record_open || bin <= {2'b00, since_release})));
`else
    // with no last bin written since rst_n, channel 0 finishes no frame
    if (window)
      assume (!end_written);
    assert (!window || (no_last_bin && !read_last && !add_last && !frame_done));
`endif
  end

endmodule
