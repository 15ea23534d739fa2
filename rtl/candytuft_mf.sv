// Candytuft-MF replica correlator, top level
module candytuft_mf #(
  parameter int PEAK_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cpu_clk,
  input  logic        cpu_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset_n;
  logic cpu_reset_n;

  // register port crossing
  logic        request_level;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic        busy_level;
  logic [31:0] core_rdata;

  // settings and slots
  logic                  control_enable;
  logic [2:0]            slot_available;
  logic                  alloc_valid;
  logic [2:0]            alloc_beam;
  logic [2:0]            slot_waveform;
  logic [2:0][23:0]      slot_thr_mantissa;
  logic [2:0][6:0]       slot_thr_exponent;
  logic [2:0][3:0]       slot_window;
  logic [2:0][15:0]      slot_scale;
  logic [2:0][2:0]       slot_beam;
  logic                  discard_valid;
  logic [1:0]            discard_slot;
  logic                  framing_error;
  logic                  product_done_valid;
  logic [1:0]            product_done_slot;
  logic                  free_valid;
  logic [1:0]            free_slot;

  // input FIFO head
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic [2:0]  fifo_beam;
  logic        fifo_last;
  logic        fifo_ready;

  // loader to forward engine
  logic        forward_idle;
  logic        load_valid;
  logic [7:0]  load_index;
  logic [31:0] load_old;
  logic [31:0] load_new;
  logic        load_last;
  logic [1:0]  load_slot;
  logic        load_abort;

  // overlap store
  logic        overlap0_req_en;
  logic        overlap0_req_we;
  logic [8:0]  overlap0_req_addr;
  logic [63:0] overlap0_req_wdata;
  logic [63:0] overlap0_rd_data;
  logic        overlap1_req_en;
  logic        overlap1_req_we;
  logic [8:0]  overlap1_req_addr;
  logic [63:0] overlap1_req_wdata;
  logic [63:0] overlap1_rd_data;

  // replica banks
  logic        replica_rd_en;
  logic        replica_rd_bank;
  logic [8:0]  replica_rd_addr;
  logic [63:0] replica_rd_data;
  logic        access_valid;
  logic        access_we;
  logic        access_bank;
  logic [8:0]  access_addr;
  logic [63:0] access_wdata;
  logic        access_grant;
  logic        access_rdata_valid;
  logic [63:0] access_rdata;
  logic        replica_hfm_req_en;
  logic        replica_hfm_req_we;
  logic [8:0]  replica_hfm_req_addr;
  logic [63:0] replica_hfm_req_wdata;
  logic [63:0] replica_hfm_rd_data;
  logic        replica_lfm_req_en;
  logic        replica_lfm_req_we;
  logic [8:0]  replica_lfm_req_addr;
  logic [63:0] replica_lfm_req_wdata;
  logic [63:0] replica_lfm_rd_data;

  // forward RAM
  logic        forward_bank0_rd_en;
  logic [7:0]  forward_bank0_rd_addr;
  logic [31:0] forward_bank0_rd_data;
  logic        forward_bank0_wr_en;
  logic [7:0]  forward_bank0_wr_addr;
  logic [31:0] forward_bank0_wr_data;
  logic        forward_bank1_rd_en;
  logic [7:0]  forward_bank1_rd_addr;
  logic [31:0] forward_bank1_rd_data;
  logic        forward_bank1_wr_en;
  logic [7:0]  forward_bank1_wr_addr;
  logic [31:0] forward_bank1_wr_data;

  // inverse RAM
  logic        inverse_bank0_rd_en;
  logic [7:0]  inverse_bank0_rd_addr;
  logic [31:0] inverse_bank0_rd_data;
  logic        inverse_bank0_wr_en;
  logic [7:0]  inverse_bank0_wr_addr;
  logic [31:0] inverse_bank0_wr_data;
  logic        inverse_bank1_rd_en;
  logic [7:0]  inverse_bank1_rd_addr;
  logic [31:0] inverse_bank1_rd_data;
  logic        inverse_bank1_wr_en;
  logic [7:0]  inverse_bank1_wr_addr;
  logic [31:0] inverse_bank1_wr_data;

  // forward to inverse engine
  logic        product_ready;
  logic        product_start;
  logic [1:0]  product_slot;
  logic [1:0]  product_shift;
  logic [5:0]  product_exponent;
  logic [1:0]  down_class;
  logic        down_start;

  // lag stream and back end
  logic                       backend_idle;
  logic                       lag_valid;
  logic [8:0]                 lag_index;
  logic [15:0]                lag_re;
  logic [15:0]                lag_im;
  logic                       lag_sweep;
  logic [5:0]                 lag_exponent;
  logic [1:0]                 lag_slot;
  logic                       pair_start;
  logic [1:0]                 pair_slot;
  logic [PEAK_DEPTH-1:0]      up_valid;
  logic [PEAK_DEPTH-1:0][8:0] up_lag;
  logic [PEAK_DEPTH-1:0]      down_valid;
  logic [PEAK_DEPTH-1:0][8:0] down_lag;
  logic                       word_valid;
  logic [63:0]                word_data;
  logic                       word_last;
  logic                       word_ready;
  logic                       slice_clk;
  logic                       slice_clk_enable;
  logic                       slice_spare_valid;

  // Chains are stitched in the layout.
  assign scan_out = 8'd0;

  // resets
  mf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  mf_reset_sync u_cpu_reset_sync (
    .clk       (cpu_clk),
    .rst_n_in  (cpu_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cpu_reset_n)
  );

  // register port
  mf_reg_cpu u_reg_cpu (
    .cpu_clk       (cpu_clk),
    .cpu_rst_n     (cpu_reset_n),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .held_we       (held_we),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .ack_level     (ack_level),
    .busy_level    (busy_level),
    .core_rdata    (core_rdata)
  );

  mf_reg_core u_reg_core (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .request_level      (request_level),
    .held_we            (held_we),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .ack_level          (ack_level),
    .busy_level         (busy_level),
    .core_rdata         (core_rdata),
    .control_enable     (control_enable),
    .alloc_valid        (alloc_valid),
    .alloc_beam         (alloc_beam),
    .slot_available     (slot_available),
    .discard_valid      (discard_valid),
    .discard_slot       (discard_slot),
    .product_done_valid (product_done_valid),
    .product_done_slot  (product_done_slot),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .framing_error      (framing_error),
    .slot_waveform      (slot_waveform),
    .slot_thr_mantissa  (slot_thr_mantissa),
    .slot_thr_exponent  (slot_thr_exponent),
    .slot_window        (slot_window),
    .slot_scale         (slot_scale),
    .slot_beam          (slot_beam),
    .access_valid       (access_valid),
    .access_we          (access_we),
    .access_bank        (access_bank),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_grant       (access_grant),
    .access_rdata_valid (access_rdata_valid),
    .access_rdata       (access_rdata)
  );

  // replica banks
  mf_replica_access u_replica_access (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .replica_rd_en         (replica_rd_en),
    .replica_rd_bank       (replica_rd_bank),
    .replica_rd_addr       (replica_rd_addr),
    .replica_rd_data       (replica_rd_data),
    .access_valid          (access_valid),
    .access_we             (access_we),
    .access_bank           (access_bank),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_grant          (access_grant),
    .access_rdata_valid    (access_rdata_valid),
    .access_rdata          (access_rdata),
    .replica_hfm_req_en    (replica_hfm_req_en),
    .replica_hfm_req_we    (replica_hfm_req_we),
    .replica_hfm_req_addr  (replica_hfm_req_addr),
    .replica_hfm_req_wdata (replica_hfm_req_wdata),
    .replica_hfm_rd_data   (replica_hfm_rd_data),
    .replica_lfm_req_en    (replica_lfm_req_en),
    .replica_lfm_req_we    (replica_lfm_req_we),
    .replica_lfm_req_addr  (replica_lfm_req_addr),
    .replica_lfm_req_wdata (replica_lfm_req_wdata),
    .replica_lfm_rd_data   (replica_lfm_rd_data)
  );

  mf_sram_1p_512x64 replica_hfm (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .req_en      (replica_hfm_req_en),
    .req_we      (replica_hfm_req_we),
    .req_addr    (replica_hfm_req_addr),
    .req_wdata   (replica_hfm_req_wdata),
    .rd_data     (replica_hfm_rd_data)
  );

  mf_sram_1p_512x64 replica_lfm (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .req_en      (replica_lfm_req_en),
    .req_we      (replica_lfm_req_we),
    .req_addr    (replica_lfm_req_addr),
    .req_wdata   (replica_lfm_req_wdata),
    .rd_data     (replica_lfm_rd_data)
  );

  // beam input
  mf_input_buffer u_input_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .enable         (control_enable),
    .slot_available (slot_available),
    .alloc_valid    (alloc_valid),
    .alloc_beam     (alloc_beam),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_beam      (fifo_beam),
    .fifo_last      (fifo_last),
    .fifo_ready     (fifo_ready)
  );

  mf_loader u_loader (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_beam          (fifo_beam),
    .fifo_last          (fifo_last),
    .fifo_ready         (fifo_ready),
    .forward_idle       (forward_idle),
    .load_valid         (load_valid),
    .load_index         (load_index),
    .load_old           (load_old),
    .load_new           (load_new),
    .load_last          (load_last),
    .load_slot          (load_slot),
    .load_abort         (load_abort),
    .discard_valid      (discard_valid),
    .discard_slot       (discard_slot),
    .framing_error      (framing_error),
    .overlap0_req_en    (overlap0_req_en),
    .overlap0_req_we    (overlap0_req_we),
    .overlap0_req_addr  (overlap0_req_addr),
    .overlap0_req_wdata (overlap0_req_wdata),
    .overlap0_rd_data   (overlap0_rd_data),
    .overlap1_req_en    (overlap1_req_en),
    .overlap1_req_we    (overlap1_req_we),
    .overlap1_req_addr  (overlap1_req_addr),
    .overlap1_req_wdata (overlap1_req_wdata),
    .overlap1_rd_data   (overlap1_rd_data)
  );

  mf_sram_1p_512x64 overlap0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .req_en      (overlap0_req_en),
    .req_we      (overlap0_req_we),
    .req_addr    (overlap0_req_addr),
    .req_wdata   (overlap0_req_wdata),
    .rd_data     (overlap0_rd_data)
  );

  mf_sram_1p_512x64 overlap1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .req_en      (overlap1_req_en),
    .req_we      (overlap1_req_we),
    .req_addr    (overlap1_req_addr),
    .req_wdata   (overlap1_req_wdata),
    .rd_data     (overlap1_rd_data)
  );

  // transforms
  mf_forward_engine u_forward_engine (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .load_valid            (load_valid),
    .load_index            (load_index),
    .load_old              (load_old),
    .load_new              (load_new),
    .load_last             (load_last),
    .load_slot             (load_slot),
    .load_abort            (load_abort),
    .forward_idle          (forward_idle),
    .forward_bank0_rd_en   (forward_bank0_rd_en),
    .forward_bank0_rd_addr (forward_bank0_rd_addr),
    .forward_bank0_rd_data (forward_bank0_rd_data),
    .forward_bank0_wr_en   (forward_bank0_wr_en),
    .forward_bank0_wr_addr (forward_bank0_wr_addr),
    .forward_bank0_wr_data (forward_bank0_wr_data),
    .forward_bank1_rd_en   (forward_bank1_rd_en),
    .forward_bank1_rd_addr (forward_bank1_rd_addr),
    .forward_bank1_rd_data (forward_bank1_rd_data),
    .forward_bank1_wr_en   (forward_bank1_wr_en),
    .forward_bank1_wr_addr (forward_bank1_wr_addr),
    .forward_bank1_wr_data (forward_bank1_wr_data),
    .replica_rd_en         (replica_rd_en),
    .replica_rd_bank       (replica_rd_bank),
    .replica_rd_addr       (replica_rd_addr),
    .replica_rd_data       (replica_rd_data),
    .slot_waveform         (slot_waveform),
    .product_done_valid    (product_done_valid),
    .product_done_slot     (product_done_slot),
    .product_ready         (product_ready),
    .product_start         (product_start),
    .product_slot          (product_slot),
    .product_shift         (product_shift),
    .product_exponent      (product_exponent),
    .down_class            (down_class),
    .down_start            (down_start)
  );

  mf_sram_2p_256x32 forward_bank0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .rd_en       (forward_bank0_rd_en),
    .rd_addr     (forward_bank0_rd_addr),
    .rd_data     (forward_bank0_rd_data),
    .wr_en       (forward_bank0_wr_en),
    .wr_addr     (forward_bank0_wr_addr),
    .wr_data     (forward_bank0_wr_data)
  );

  mf_sram_2p_256x32 forward_bank1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .rd_en       (forward_bank1_rd_en),
    .rd_addr     (forward_bank1_rd_addr),
    .rd_data     (forward_bank1_rd_data),
    .wr_en       (forward_bank1_wr_en),
    .wr_addr     (forward_bank1_wr_addr),
    .wr_data     (forward_bank1_wr_data)
  );

  mf_inverse_engine u_inverse_engine (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .backend_idle          (backend_idle),
    .inverse_bank0_rd_en   (inverse_bank0_rd_en),
    .inverse_bank0_rd_addr (inverse_bank0_rd_addr),
    .inverse_bank0_rd_data (inverse_bank0_rd_data),
    .inverse_bank0_wr_en   (inverse_bank0_wr_en),
    .inverse_bank0_wr_addr (inverse_bank0_wr_addr),
    .inverse_bank0_wr_data (inverse_bank0_wr_data),
    .inverse_bank1_rd_en   (inverse_bank1_rd_en),
    .inverse_bank1_rd_addr (inverse_bank1_rd_addr),
    .inverse_bank1_rd_data (inverse_bank1_rd_data),
    .inverse_bank1_wr_en   (inverse_bank1_wr_en),
    .inverse_bank1_wr_addr (inverse_bank1_wr_addr),
    .inverse_bank1_wr_data (inverse_bank1_wr_data),
    .forward_bank0_rd_data (forward_bank0_rd_data),
    .forward_bank1_rd_data (forward_bank1_rd_data),
    .replica_rd_data       (replica_rd_data),
    .product_ready         (product_ready),
    .product_start         (product_start),
    .product_slot          (product_slot),
    .product_shift         (product_shift),
    .product_exponent      (product_exponent),
    .down_class            (down_class),
    .down_start            (down_start),
    .lag_valid             (lag_valid),
    .lag_index             (lag_index),
    .lag_re                (lag_re),
    .lag_im                (lag_im),
    .lag_sweep             (lag_sweep),
    .lag_exponent          (lag_exponent),
    .lag_slot              (lag_slot)
  );

  mf_sram_2p_256x32 inverse_bank0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .rd_en       (inverse_bank0_rd_en),
    .rd_addr     (inverse_bank0_rd_addr),
    .rd_data     (inverse_bank0_rd_data),
    .wr_en       (inverse_bank0_wr_en),
    .wr_addr     (inverse_bank0_wr_addr),
    .wr_data     (inverse_bank0_wr_data)
  );

  mf_sram_2p_256x32 inverse_bank1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .rd_en       (inverse_bank1_rd_en),
    .rd_addr     (inverse_bank1_rd_addr),
    .rd_data     (inverse_bank1_rd_data),
    .wr_en       (inverse_bank1_wr_en),
    .wr_addr     (inverse_bank1_wr_addr),
    .wr_data     (inverse_bank1_wr_data)
  );

  // detection
  mf_detector #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_detector (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .lag_valid         (lag_valid),
    .lag_index         (lag_index),
    .lag_re            (lag_re),
    .lag_im            (lag_im),
    .lag_sweep         (lag_sweep),
    .lag_exponent      (lag_exponent),
    .lag_slot          (lag_slot),
    .slot_thr_mantissa (slot_thr_mantissa),
    .slot_thr_exponent (slot_thr_exponent),
    .pairing_done      (free_valid),
    .backend_idle      (backend_idle),
    .pair_start        (pair_start),
    .pair_slot         (pair_slot),
    .up_valid          (up_valid),
    .up_lag            (up_lag),
    .down_valid        (down_valid),
    .down_lag          (down_lag)
  );

  mf_pairing #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_pairing (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .pair_start         (pair_start),
    .pair_slot          (pair_slot),
    .up_valid           (up_valid),
    .up_lag             (up_lag),
    .down_valid         (down_valid),
    .down_lag           (down_lag),
    .slot_waveform      (slot_waveform),
    .slot_window        (slot_window),
    .slot_scale         (slot_scale),
    .slot_beam          (slot_beam),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_ready         (word_ready),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .slice_clk          (slice_clk),
    .slice_clk_enable   (slice_clk_enable),
    .slice_output_valid (m_axis_tvalid),
    .slice_spare_valid  (slice_spare_valid)
  );

  mf_output_slice u_output_slice (
    .clk           (slice_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .free_clk      (clk),
    .coarse_enable (slice_clk_enable),
    .in_valid      (word_valid),
    .in_data       (word_data),
    .in_last       (word_last),
    .in_ready      (word_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .spare_valid   (slice_spare_valid)
  );

endmodule
