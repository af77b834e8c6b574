// Bank under test

  tl1_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_reissue    (req_reissue),
    .req_ready      (req_ready),
    .reissue_valid  (reissue_valid),
    .reissue_info   (reissue_info),
    .quad_valid     (quad_valid),
    .quad_hit       (quad_hit),
    .quad_data      (quad_data),
    .quad_info      (quad_info),
    .miss_valid     (miss_valid),
    .miss_data      (miss_data),
    .miss_ready     (miss_ready),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_line      (fill_line),
    .fill_mip       (fill_mip),
    .fill_ways      (fill_ways),
    .fill_data      (fill_data),
    .cfg_invalidate (cfg_invalidate),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );
