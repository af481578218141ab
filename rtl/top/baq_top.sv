module baq_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] w0_iq,
  input  logic [1:0]  w0_carrier,
  input  logic        w0_valid,
  input  logic        w0_slot_start,
  input  logic [7:0]  w0_terminal,
  input  logic [3:0]  w0_waveform,

  input  logic [15:0] w1_iq,
  input  logic [1:0]  w1_carrier,
  input  logic        w1_valid,
  input  logic        w1_slot_start,
  input  logic [7:0]  w1_terminal,
  input  logic [3:0]  w1_waveform,

  input  logic [15:0] w2_iq,
  input  logic [1:0]  w2_carrier,
  input  logic        w2_valid,
  input  logic        w2_slot_start,
  input  logic [7:0]  w2_terminal,
  input  logic [3:0]  w2_waveform,

  input  logic [15:0] w3_iq,
  input  logic [1:0]  w3_carrier,
  input  logic        w3_valid,
  input  logic        w3_slot_start,
  input  logic [7:0]  w3_terminal,
  input  logic [3:0]  w3_waveform,

  output logic [15:0] e0_iq,
  output logic [1:0]  e0_carrier,
  output logic        e0_valid,
  output logic        e0_first,
  output logic        e0_last,

  output logic [15:0] e1_iq,
  output logic [1:0]  e1_carrier,
  output logic        e1_valid,
  output logic        e1_first,
  output logic        e1_last,

  output logic [15:0] e2_iq,
  output logic [1:0]  e2_carrier,
  output logic        e2_valid,
  output logic        e2_first,
  output logic        e2_last,

  output logic [15:0] e3_iq,
  output logic [1:0]  e3_carrier,
  output logic        e3_valid,
  output logic        e3_first,
  output logic        e3_last,

  output logic        desc_valid,
  output logic [63:0] desc_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // chains 8 and 9 are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  logic                main_rst_n;
  logic                fabric_rst_n;
  logic                test_enable;
  logic [1:0]          grant_count;
  logic [3:0]          rec_grant;

  logic [3:0]          part_rec_valid;
  logic [3:0]          part_rec_last;
  logic [3:0][54:0]    part_rec_data;
  logic [3:0]          rec_valid;
  logic [3:0]          rec_last;
  logic [3:0][54:0]    rec_data;
  logic [3:0][15:0]    part_iq;
  logic [3:0][1:0]     part_carrier;
  logic [3:0]          part_valid;
  logic [3:0]          part_first;
  logic [3:0]          part_last;

  logic [3:0]          seed_req;
  logic [3:0][1:0]     seed_carrier;
  logic [3:0][7:0]     seed_terminal;
  logic [3:0]          seed_valid;
  logic [1:0]          seed_tag;
  logic [6:0]          seed_data;
  logic [3:0]          wave_req;
  logic [3:0][7:0]     wave_addr;
  logic [3:0]          wave_valid;
  logic [31:0]         wave_data;

  logic [3:0]          evt_slot;
  logic [3:0]          evt_detect;
  logic [3:0]          evt_miss;
  logic [3:0]          evt_wave_error;
  logic [3:0]          evt_dropped;
  logic [3:0]          evt_overrun;

  logic                slope_valid;
  logic [3:0]          slope_carrier;
  logic [21:0]         slope;
  logic [35:0]         slope_summary;
  logic                update_valid;
  logic [7:0]          update_terminal;
  logic                update_detect;
  logic [17:0]         update_frequency;
  logic [5:0]          update_timing;
  logic [7:0]          update_quality;
  logic                sweep_done;

  logic                reg_enable;
  logic [15:0]         reg_threshold;
  logic [1:0]          reg_avg_shift;
  logic [2:0]          reg_miss_limit;
  logic                main_ready_sync;
  logic                fabric_ready_sync;
  logic                copy_current;
  logic                cfg_enable;
  logic [15:0]         cfg_threshold;
  logic [1:0]          cfg_avg_shift;
  logic [2:0]          cfg_miss_limit;

  logic                access_write;
  logic [10:2]         access_addr;
  logic [31:0]         access_wdata;
  logic                counter_req;
  logic                counter_done;
  logic [31:0]         counter_rdata;
  logic                wave_ahb_req;
  logic                wave_ahb_done;
  logic [31:0]         wave_ahb_rdata;
  logic                term_ahb_req;
  logic                term_ahb_done;
  logic [31:0]         term_ahb_rdata;

  // resets
  baq_reset_sync u_main_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (main_rst_n)
  );

  baq_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // record grant, one cycle in four for each partition
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      grant_count <= '0;
    end else begin
      grant_count <= grant_count + 2'd1;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_grant
    assign rec_grant[part] = grant_count == 2'(part);
  end

  assign scan_out[9:8] = 2'b00;

  // partitions
  baq_part u_part0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .w_iq           (w0_iq),
    .w_carrier      (w0_carrier),
    .w_valid        (w0_valid),
    .w_slot_start   (w0_slot_start),
    .w_terminal     (w0_terminal),
    .w_waveform     (w0_waveform),
    .e_iq           (part_iq[0]),
    .e_carrier      (part_carrier[0]),
    .e_valid        (part_valid[0]),
    .e_first        (part_first[0]),
    .e_last         (part_last[0]),
    .rec_grant      (rec_grant[0]),
    .rec_valid      (part_rec_valid[0]),
    .rec_last       (part_rec_last[0]),
    .rec_data       (part_rec_data[0]),
    .seed_req       (seed_req[0]),
    .seed_carrier   (seed_carrier[0]),
    .seed_terminal  (seed_terminal[0]),
    .seed_valid     (seed_valid[0]),
    .seed_tag       (seed_tag),
    .seed_data      (seed_data),
    .wave_req       (wave_req[0]),
    .wave_addr      (wave_addr[0]),
    .wave_valid     (wave_valid[0]),
    .wave_data      (wave_data),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .evt_slot       (evt_slot[0]),
    .evt_detect     (evt_detect[0]),
    .evt_miss       (evt_miss[0]),
    .evt_wave_error (evt_wave_error[0]),
    .evt_dropped    (evt_dropped[0]),
    .evt_overrun    (evt_overrun[0])
  );

  baq_part u_part1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .w_iq           (w1_iq),
    .w_carrier      (w1_carrier),
    .w_valid        (w1_valid),
    .w_slot_start   (w1_slot_start),
    .w_terminal     (w1_terminal),
    .w_waveform     (w1_waveform),
    .e_iq           (part_iq[1]),
    .e_carrier      (part_carrier[1]),
    .e_valid        (part_valid[1]),
    .e_first        (part_first[1]),
    .e_last         (part_last[1]),
    .rec_grant      (rec_grant[1]),
    .rec_valid      (part_rec_valid[1]),
    .rec_last       (part_rec_last[1]),
    .rec_data       (part_rec_data[1]),
    .seed_req       (seed_req[1]),
    .seed_carrier   (seed_carrier[1]),
    .seed_terminal  (seed_terminal[1]),
    .seed_valid     (seed_valid[1]),
    .seed_tag       (seed_tag),
    .seed_data      (seed_data),
    .wave_req       (wave_req[1]),
    .wave_addr      (wave_addr[1]),
    .wave_valid     (wave_valid[1]),
    .wave_data      (wave_data),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .evt_slot       (evt_slot[1]),
    .evt_detect     (evt_detect[1]),
    .evt_miss       (evt_miss[1]),
    .evt_wave_error (evt_wave_error[1]),
    .evt_dropped    (evt_dropped[1]),
    .evt_overrun    (evt_overrun[1])
  );

  baq_part u_part2 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .w_iq           (w2_iq),
    .w_carrier      (w2_carrier),
    .w_valid        (w2_valid),
    .w_slot_start   (w2_slot_start),
    .w_terminal     (w2_terminal),
    .w_waveform     (w2_waveform),
    .e_iq           (part_iq[2]),
    .e_carrier      (part_carrier[2]),
    .e_valid        (part_valid[2]),
    .e_first        (part_first[2]),
    .e_last         (part_last[2]),
    .rec_grant      (rec_grant[2]),
    .rec_valid      (part_rec_valid[2]),
    .rec_last       (part_rec_last[2]),
    .rec_data       (part_rec_data[2]),
    .seed_req       (seed_req[2]),
    .seed_carrier   (seed_carrier[2]),
    .seed_terminal  (seed_terminal[2]),
    .seed_valid     (seed_valid[2]),
    .seed_tag       (seed_tag),
    .seed_data      (seed_data),
    .wave_req       (wave_req[2]),
    .wave_addr      (wave_addr[2]),
    .wave_valid     (wave_valid[2]),
    .wave_data      (wave_data),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .evt_slot       (evt_slot[2]),
    .evt_detect     (evt_detect[2]),
    .evt_miss       (evt_miss[2]),
    .evt_wave_error (evt_wave_error[2]),
    .evt_dropped    (evt_dropped[2]),
    .evt_overrun    (evt_overrun[2])
  );

  baq_part u_part3 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .w_iq           (w3_iq),
    .w_carrier      (w3_carrier),
    .w_valid        (w3_valid),
    .w_slot_start   (w3_slot_start),
    .w_terminal     (w3_terminal),
    .w_waveform     (w3_waveform),
    .e_iq           (part_iq[3]),
    .e_carrier      (part_carrier[3]),
    .e_valid        (part_valid[3]),
    .e_first        (part_first[3]),
    .e_last         (part_last[3]),
    .rec_grant      (rec_grant[3]),
    .rec_valid      (part_rec_valid[3]),
    .rec_last       (part_rec_last[3]),
    .rec_data       (part_rec_data[3]),
    .seed_req       (seed_req[3]),
    .seed_carrier   (seed_carrier[3]),
    .seed_terminal  (seed_terminal[3]),
    .seed_valid     (seed_valid[3]),
    .seed_tag       (seed_tag),
    .seed_data      (seed_data),
    .wave_req       (wave_req[3]),
    .wave_addr      (wave_addr[3]),
    .wave_valid     (wave_valid[3]),
    .wave_data      (wave_data),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .evt_slot       (evt_slot[3]),
    .evt_detect     (evt_detect[3]),
    .evt_miss       (evt_miss[3]),
    .evt_wave_error (evt_wave_error[3]),
    .evt_dropped    (evt_dropped[3]),
    .evt_overrun    (evt_overrun[3])
  );

  // transport registers, the same number for every partition

  record_pipe u_record_pipe0 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_enable    (test_enable),
    .part_rec_valid (part_rec_valid[0]),
    .part_rec_last  (part_rec_last[0]),
    .part_rec_data  (part_rec_data[0]),
    .rec_valid      (rec_valid[0]),
    .rec_last       (rec_last[0]),
    .rec_data       (rec_data[0]),
    .part_iq        (part_iq[0]),
    .part_carrier   (part_carrier[0]),
    .part_valid     (part_valid[0]),
    .part_first     (part_first[0]),
    .part_last      (part_last[0]),
    .east_iq        (e0_iq),
    .east_carrier   (e0_carrier),
    .east_valid     (e0_valid),
    .east_first     (e0_first),
    .east_last      (e0_last)
  );

  record_pipe u_record_pipe1 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_enable    (test_enable),
    .part_rec_valid (part_rec_valid[1]),
    .part_rec_last  (part_rec_last[1]),
    .part_rec_data  (part_rec_data[1]),
    .rec_valid      (rec_valid[1]),
    .rec_last       (rec_last[1]),
    .rec_data       (rec_data[1]),
    .part_iq        (part_iq[1]),
    .part_carrier   (part_carrier[1]),
    .part_valid     (part_valid[1]),
    .part_first     (part_first[1]),
    .part_last      (part_last[1]),
    .east_iq        (e1_iq),
    .east_carrier   (e1_carrier),
    .east_valid     (e1_valid),
    .east_first     (e1_first),
    .east_last      (e1_last)
  );

  record_pipe u_record_pipe2 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_enable    (test_enable),
    .part_rec_valid (part_rec_valid[2]),
    .part_rec_last  (part_rec_last[2]),
    .part_rec_data  (part_rec_data[2]),
    .rec_valid      (rec_valid[2]),
    .rec_last       (rec_last[2]),
    .rec_data       (rec_data[2]),
    .part_iq        (part_iq[2]),
    .part_carrier   (part_carrier[2]),
    .part_valid     (part_valid[2]),
    .part_first     (part_first[2]),
    .part_last      (part_last[2]),
    .east_iq        (e2_iq),
    .east_carrier   (e2_carrier),
    .east_valid     (e2_valid),
    .east_first     (e2_first),
    .east_last      (e2_last)
  );

  record_pipe u_record_pipe3 (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_enable    (test_enable),
    .part_rec_valid (part_rec_valid[3]),
    .part_rec_last  (part_rec_last[3]),
    .part_rec_data  (part_rec_data[3]),
    .rec_valid      (rec_valid[3]),
    .rec_last       (rec_last[3]),
    .rec_data       (rec_data[3]),
    .part_iq        (part_iq[3]),
    .part_carrier   (part_carrier[3]),
    .part_valid     (part_valid[3]),
    .part_first     (part_first[3]),
    .part_last      (part_last[3]),
    .east_iq        (e3_iq),
    .east_carrier   (e3_carrier),
    .east_valid     (e3_valid),
    .east_first     (e3_first),
    .east_last      (e3_last)
  );

  // descriptor path
  regression u_regression (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .test_enable   (test_enable),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .slope_valid   (slope_valid),
    .slope_carrier (slope_carrier),
    .slope         (slope),
    .slope_summary (slope_summary)
  );

  desc_merge u_desc_merge (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .test_enable      (test_enable),
    .slope_valid      (slope_valid),
    .slope_carrier    (slope_carrier),
    .slope            (slope),
    .slope_summary    (slope_summary),
    .update_valid     (update_valid),
    .update_terminal  (update_terminal),
    .update_detect    (update_detect),
    .update_frequency (update_frequency),
    .update_timing    (update_timing),
    .update_quality   (update_quality),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data)
  );

  // terminal state and waveform table
  term_avg u_term_avg (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .test_enable      (test_enable),
    .cfg_avg_shift    (cfg_avg_shift),
    .cfg_miss_limit   (cfg_miss_limit),
    .update_valid     (update_valid),
    .update_terminal  (update_terminal),
    .update_detect    (update_detect),
    .update_frequency (update_frequency),
    .update_timing    (update_timing),
    .update_quality   (update_quality),
    .seed_req         (seed_req),
    .seed_carrier     (seed_carrier),
    .seed_terminal    (seed_terminal),
    .seed_valid       (seed_valid),
    .seed_tag         (seed_tag),
    .seed_data        (seed_data),
    .ahb_req          (term_ahb_req),
    .ahb_write        (access_write),
    .ahb_addr         (access_addr[10:2]),
    .ahb_wdata        (access_wdata),
    .ahb_done         (term_ahb_done),
    .ahb_rdata        (term_ahb_rdata),
    .sweep_done       (sweep_done)
  );

  wave_table u_wave_table (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .wave_req   (wave_req),
    .wave_addr  (wave_addr),
    .wave_valid (wave_valid),
    .wave_data  (wave_data),
    .ahb_req    (wave_ahb_req),
    .ahb_write  (access_write),
    .ahb_addr   (access_addr[9:2]),
    .ahb_wdata  (access_wdata),
    .ahb_done   (wave_ahb_done),
    .ahb_rdata  (wave_ahb_rdata)
  );

  // fabric side
  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hrst_n            (fabric_rst_n),
    .clk               (clk),
    .rst_n             (main_rst_n),
    .test_enable       (test_enable),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .reg_enable        (reg_enable),
    .reg_threshold     (reg_threshold),
    .reg_avg_shift     (reg_avg_shift),
    .reg_miss_limit    (reg_miss_limit),
    .main_ready_sync   (main_ready_sync),
    .fabric_ready_sync (fabric_ready_sync),
    .copy_current      (copy_current),
    .sweep_done        (sweep_done),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .counter_req       (counter_req),
    .counter_done      (counter_done),
    .counter_rdata     (counter_rdata),
    .wave_req          (wave_ahb_req),
    .wave_done         (wave_ahb_done),
    .wave_rdata        (wave_ahb_rdata),
    .term_req          (term_ahb_req),
    .term_done         (term_ahb_done),
    .term_rdata        (term_ahb_rdata)
  );

  config_copy u_config_copy (
    .hclk              (hclk),
    .hrst_n            (fabric_rst_n),
    .clk               (clk),
    .rst_n             (main_rst_n),
    .test_enable       (test_enable),
    .main_ready_sync   (main_ready_sync),
    .fabric_ready_sync (fabric_ready_sync),
    .reg_enable        (reg_enable),
    .reg_threshold     (reg_threshold),
    .reg_avg_shift     (reg_avg_shift),
    .reg_miss_limit    (reg_miss_limit),
    .copy_current      (copy_current),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .cfg_avg_shift     (cfg_avg_shift),
    .cfg_miss_limit    (cfg_miss_limit)
  );

  event_counters u_event_counters (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .test_enable    (test_enable),
    .evt_slot       (evt_slot),
    .evt_detect     (evt_detect),
    .evt_miss       (evt_miss),
    .evt_wave_error (evt_wave_error),
    .evt_dropped    (evt_dropped),
    .evt_overrun    (evt_overrun),
    .read_req       (counter_req),
    .read_index     (access_addr[4:2]),
    .read_done      (counter_done),
    .read_data      (counter_rdata)
  );

endmodule
