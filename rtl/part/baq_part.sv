module baq_part #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  input  logic [15:0] w_iq,
  input  logic [1:0]  w_carrier,
  input  logic        w_valid,
  input  logic        w_slot_start,
  input  logic [7:0]  w_terminal,
  input  logic [3:0]  w_waveform,

  output logic [15:0] e_iq,
  output logic [1:0]  e_carrier,
  output logic        e_valid,
  output logic        e_first,
  output logic        e_last,

  input  logic        rec_grant,
  output logic        rec_valid,
  output logic        rec_last,
  output logic [54:0] rec_data,

  output logic        seed_req,
  output logic [1:0]  seed_carrier,
  output logic [7:0]  seed_terminal,
  input  logic        seed_valid,
  input  logic [1:0]  seed_tag,
  input  logic [6:0]  seed_data,

  output logic        wave_req,
  output logic [7:0]  wave_addr,
  input  logic        wave_valid,
  input  logic [31:0] wave_data,

  input  logic        cfg_enable,
  input  logic [15:0] cfg_threshold,

  output logic        evt_slot,
  output logic        evt_detect,
  output logic        evt_miss,
  output logic        evt_wave_error,
  output logic        evt_dropped,
  output logic        evt_overrun
);

  logic             part_rst_n;

  logic [3:0]       wr_req;
  logic [8:0]       wr_addr;
  logic [63:0]      wr_data;
  logic [3:0][10:0] ring_fill;

  logic             slot_valid;
  logic             slot_dropped;
  logic [1:0]       slot_carrier;
  logic [10:0]      slot_s0;
  logic [7:0]       slot_terminal;
  logic [3:0]       slot_waveform;

  logic [3:0]       stream_rd_req;
  logic [3:0][8:0]  stream_rd_addr;
  logic [3:0]       stream_rd_gnt;
  logic [3:0]       stream_rd_valid;
  logic [3:0][63:0] ring_data;

  logic [1:0]       pilot_carrier;
  logic             pilot_rd_req;
  logic [8:0]       pilot_rd_addr;
  logic             pilot_rd_gnt;
  logic             pilot_rd_valid;
  logic [63:0]      pilot_rd_data;
  logic [3:0]       ring_pilot_gnt;
  logic [3:0]       ring_pilot_valid;

  logic [1:0]       corr_carrier;
  logic             corr_rd_req;
  logic [8:0]       corr_rd_addr;
  logic             corr_rd_gnt;
  logic             corr_rd_valid;
  logic [63:0]      corr_rd_data;
  logic [3:0]       ring_corr_gnt;
  logic [3:0]       ring_corr_valid;

  logic [15:0]      threshold;
  logic             corr_start;
  logic [1:0]       job_carrier;
  logic [10:0]      job_base;
  logic [6:0]       job_seed_bin;
  logic [127:0]     job_preamble;
  logic             corr_busy;

  logic             search_start;
  logic [6:0]       search_seed_bin;
  logic             segment_valid;
  logic [2:0]       segment_index;
  logic [5:0]       segment_base;
  logic             segment_last;
  logic [LANES*26-1:0] segment_sums;

  logic             res_valid;
  logic [5:0]       res_tau;
  logic [6:0]       res_bin;
  logic [7:0]       res_quality;
  logic             res_detect;

  logic             pj_valid;
  logic [1:0]       pj_carrier;
  logic             pj_detect;
  logic             pj_wave_error;
  logic [10:0]      pj_n0;
  logic [10:0]      pj_s0;
  logic [6:0]       pj_bin;
  logic [15:0]      pj_pattern;
  logic [4:0]       pj_count;
  logic             pj_spacing;
  logic [9:0]       pj_length;
  logic [7:0]       pj_terminal;
  logic [3:0]       pj_waveform;
  logic [5:0]       pj_tau;
  logic [7:0]       pj_quality;
  logic [3:0]       pj_done;

  logic             st_valid;
  logic [1:0]       st_carrier;
  logic [10:0]      st_n0;
  logic [10:0]      st_count;
  logic [3:0]       prefetch_ready;
  logic [3:0]       stream_busy;
  logic             launch_last;
  logic [1:0]       launch_carrier;
  logic             overrun;

  assign scan_out = '0;

  baq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n)
  );

  ingress u_ingress (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .w_iq          (w_iq),
    .w_carrier     (w_carrier),
    .w_valid       (w_valid),
    .w_slot_start  (w_slot_start),
    .w_terminal    (w_terminal),
    .w_waveform    (w_waveform),
    .cfg_enable    (cfg_enable),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ring_fill     (ring_fill),
    .slot_valid    (slot_valid),
    .slot_dropped  (slot_dropped),
    .slot_carrier  (slot_carrier),
    .slot_s0       (slot_s0),
    .slot_terminal (slot_terminal),
    .slot_waveform (slot_waveform)
  );

  // rings
  for (genvar c = 0; c < 4; c++) begin : g_ring
    ring_ctrl u_ring_ctrl (
      .clk             (clk),
      .rst_n           (part_rst_n),
      .wr_req          (wr_req[c]),
      .wr_addr         (wr_addr),
      .wr_data         (wr_data),
      .stream_rd_req   (stream_rd_req[c]),
      .stream_rd_addr  (stream_rd_addr[c]),
      .stream_rd_gnt   (stream_rd_gnt[c]),
      .stream_rd_valid (stream_rd_valid[c]),
      .pilot_rd_req    (pilot_rd_req && (pilot_carrier == c[1:0])),
      .pilot_rd_addr   (pilot_rd_addr),
      .pilot_rd_gnt    (ring_pilot_gnt[c]),
      .pilot_rd_valid  (ring_pilot_valid[c]),
      .corr_rd_req     (corr_rd_req && (corr_carrier == c[1:0])),
      .corr_rd_addr    (corr_rd_addr),
      .corr_rd_gnt     (ring_corr_gnt[c]),
      .corr_rd_valid   (ring_corr_valid[c]),
      .rd_data         (ring_data[c])
    );
  end

  // the engines name their carrier and hold it while reads are outstanding
  assign pilot_rd_gnt   = ring_pilot_gnt[pilot_carrier];
  assign pilot_rd_valid = ring_pilot_valid[pilot_carrier];
  assign pilot_rd_data  = ring_data[pilot_carrier];
  assign corr_rd_gnt    = ring_corr_gnt[corr_carrier];
  assign corr_rd_valid  = ring_corr_valid[corr_carrier];
  assign corr_rd_data   = ring_data[corr_carrier];

  // acquisition
  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .start           (corr_start),
    .job_carrier     (job_carrier),
    .job_base        (job_base),
    .job_seed_bin    (job_seed_bin),
    .job_preamble    (job_preamble),
    .busy            (corr_busy),
    .corr_carrier    (corr_carrier),
    .corr_rd_req     (corr_rd_req),
    .corr_rd_addr    (corr_rd_addr),
    .corr_rd_gnt     (corr_rd_gnt),
    .corr_rd_valid   (corr_rd_valid),
    .corr_rd_data    (corr_rd_data),
    .search_done     (res_valid),
    .search_start    (search_start),
    .search_seed_bin (search_seed_bin),
    .segment_valid   (segment_valid),
    .segment_index   (segment_index),
    .segment_base    (segment_base),
    .segment_last    (segment_last),
    .segment_sums    (segment_sums)
  );

  bin_combiner #(
    .LANES (LANES)
  ) u_bin_combiner (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_threshold   (threshold),
    .search_start    (search_start),
    .search_seed_bin (search_seed_bin),
    .segment_valid   (segment_valid),
    .segment_index   (segment_index),
    .segment_base    (segment_base),
    .segment_last    (segment_last),
    .segment_sums    (segment_sums),
    .res_valid       (res_valid),
    .res_tau         (res_tau),
    .res_bin         (res_bin),
    .res_quality     (res_quality),
    .res_detect      (res_detect)
  );

  pilot_extractor u_pilot_extractor (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .pj_valid       (pj_valid),
    .pj_carrier     (pj_carrier),
    .pj_detect      (pj_detect),
    .pj_wave_error  (pj_wave_error),
    .pj_n0          (pj_n0),
    .pj_s0          (pj_s0),
    .pj_bin         (pj_bin),
    .pj_pattern     (pj_pattern),
    .pj_count       (pj_count),
    .pj_spacing     (pj_spacing),
    .pj_length      (pj_length),
    .pj_terminal    (pj_terminal),
    .pj_waveform    (pj_waveform),
    .pj_tau         (pj_tau),
    .pj_quality     (pj_quality),
    .pj_done        (pj_done),
    .ring_fill      (ring_fill),
    .pilot_carrier  (pilot_carrier),
    .pilot_rd_req   (pilot_rd_req),
    .pilot_rd_addr  (pilot_rd_addr),
    .pilot_rd_gnt   (pilot_rd_gnt),
    .pilot_rd_valid (pilot_rd_valid),
    .pilot_rd_data  (pilot_rd_data),
    .stream_busy    (stream_busy),
    .prefetch_ready (prefetch_ready),
    .launch_last    (launch_last),
    .launch_carrier (launch_carrier),
    .rec_grant      (rec_grant),
    .rec_valid      (rec_valid),
    .rec_last       (rec_last),
    .rec_data       (rec_data)
  );

  streamer u_streamer (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .st_valid       (st_valid),
    .st_carrier     (st_carrier),
    .st_n0          (st_n0),
    .st_count       (st_count),
    .launch_last    (launch_last),
    .launch_carrier (launch_carrier),
    .prefetch_ready (prefetch_ready),
    .stream_busy    (stream_busy),
    .rd_req         (stream_rd_req),
    .rd_addr        (stream_rd_addr),
    .rd_gnt         (stream_rd_gnt),
    .rd_valid       (stream_rd_valid),
    .rd_data        (ring_data),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .overrun        (overrun),
    .e_iq           (e_iq),
    .e_carrier      (e_carrier),
    .e_valid        (e_valid),
    .e_first        (e_first),
    .e_last         (e_last)
  );

  part_ctrl u_part_ctrl (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .slot_valid     (slot_valid),
    .slot_dropped   (slot_dropped),
    .slot_carrier   (slot_carrier),
    .slot_s0        (slot_s0),
    .slot_terminal  (slot_terminal),
    .slot_waveform  (slot_waveform),
    .ring_fill      (ring_fill),
    .wave_req       (wave_req),
    .wave_addr      (wave_addr),
    .wave_valid     (wave_valid),
    .wave_data      (wave_data),
    .seed_req       (seed_req),
    .seed_carrier   (seed_carrier),
    .seed_terminal  (seed_terminal),
    .seed_valid     (seed_valid),
    .seed_tag       (seed_tag),
    .seed_data      (seed_data),
    .cfg_threshold  (cfg_threshold),
    .threshold      (threshold),
    .corr_start     (corr_start),
    .job_carrier    (job_carrier),
    .job_base       (job_base),
    .job_seed_bin   (job_seed_bin),
    .job_preamble   (job_preamble),
    .corr_busy      (corr_busy),
    .res_valid      (res_valid),
    .res_tau        (res_tau),
    .res_bin        (res_bin),
    .res_quality    (res_quality),
    .res_detect     (res_detect),
    .pj_valid       (pj_valid),
    .pj_carrier     (pj_carrier),
    .pj_detect      (pj_detect),
    .pj_wave_error  (pj_wave_error),
    .pj_n0          (pj_n0),
    .pj_s0          (pj_s0),
    .pj_bin         (pj_bin),
    .pj_pattern     (pj_pattern),
    .pj_count       (pj_count),
    .pj_spacing     (pj_spacing),
    .pj_length      (pj_length),
    .pj_terminal    (pj_terminal),
    .pj_waveform    (pj_waveform),
    .pj_tau         (pj_tau),
    .pj_quality     (pj_quality),
    .pj_done        (pj_done),
    .st_valid       (st_valid),
    .st_carrier     (st_carrier),
    .st_n0          (st_n0),
    .st_count       (st_count),
    .overrun        (overrun),
    .evt_slot       (evt_slot),
    .evt_detect     (evt_detect),
    .evt_miss       (evt_miss),
    .evt_wave_error (evt_wave_error),
    .evt_dropped    (evt_dropped),
    .evt_overrun    (evt_overrun)
  );

endmodule
