module hdm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  input  logic         gate_strobe,
  output logic         gate_pulse,
  input  logic         pwr_good,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [hdm_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [hdm_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = hdm_pkg::SCAN_CHAINS - hdm_pkg::SLICES * hdm_pkg::SLICE_CHAINS;

  // resets
  logic core_sync_n;
  logic core_rst_n;
  logic host_rst_n;
  logic fault_n;
  logic fail_set_n;
  logic live;
  logic core_ready_seen;

  // register access
  logic launch;
  logic [3:0] launch_index;
  logic launch_write;
  logic done;
  logic [31:0] done_rdata;
  logic access;
  logic [3:0] access_index;
  logic access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic cmd_start;
  logic cmd_abort;
  logic cmd_bist;
  logic cmd_power_up;
  logic cmd_power_down;
  logic [15:0] periods;
  logic [5:0] gate_width;

  // acquisition
  logic strobe;
  logic [6:0] record_row;
  logic record_keep;
  logic record_last;
  logic gate_active;
  logic gate_keeping;
  logic gate_start;
  logic gate_stop;
  logic drop_kept;
  logic aligned;
  logic framing_error;
  logic sync_lost;
  logic frame_done;
  logic in_valid;
  logic in_first;
  logic [6:0] in_row;
  logic [63:0] in_bins;
  logic ctl_transform;
  logic ctl_clear;
  logic ctl_bist;
  logic ready;
  logic acq_refused;
  logic priming;
  logic acquiring;
  logic transforming;
  logic bist_running;
  logic frame_counted;

  // power
  logic power_refused;
  logic clamp;
  logic input_enable;
  logic clock_enable;
  logic reset_release;
  logic slices_on;
  logic slices_off;
  logic off_safe;
  logic power_abort;
  logic scan_release;
  logic slice_scan_en;

  // results
  logic res_credit;
  logic merge_idle;
  logic results_idle;
  logic frame_sent;

  // band side of each slice
  logic [3:0] band_rst_n;
  logic [3:0] band_res_valid;
  logic [3:0][31:0] band_res_data;
  logic [3:0] band_res_last;
  logic [3:0] band_sts_ready;
  logic [3:0] band_sts_sat;
  logic [3:0] band_bist_done;
  logic [3:0][3:0] band_bist_fail;

  // slice pins
  logic [3:0] slice_clk;
  logic [3:0] slice_rst_n;
  logic [3:0] slice_in_valid;
  logic [3:0] slice_in_first;
  logic [3:0][15:0] slice_in_bin;
  logic [3:0][6:0] slice_in_row;
  logic [3:0] slice_ctl_transform;
  logic [3:0] slice_ctl_clear;
  logic [3:0] slice_ctl_bist;
  logic [3:0] slice_res_credit;
  logic [3:0][3:0] slice_scan_in;
  logic [3:0][3:0] raw_scan_out;
  logic [3:0] raw_res_valid;
  logic [3:0][31:0] raw_res_data;
  logic [3:0] raw_res_last;
  logic [3:0] raw_sts_ready;
  logic [3:0] raw_sts_sat;
  logic [3:0] raw_bist_done;
  logic [3:0][3:0] raw_bist_fail;
  logic [3:0][3:0] safe_scan_out;
  logic [3:0] safe_res_valid;
  logic [3:0][31:0] safe_res_data;
  logic [3:0] safe_res_last;
  logic [3:0] safe_sts_ready;
  logic [3:0] safe_sts_sat;
  logic [3:0] safe_bist_done;
  logic [3:0][3:0] safe_bist_fail;

  // reset synchronizers
  hdm_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(core_sync_n)
  );

  hdm_test_access u_test_access (
    .test_mode(test_mode),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .core_sync_n(core_sync_n),
    .fault_n(fault_n),
    .slice_band_rst_n(band_rst_n),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .fail_set_n(fail_set_n),
    .slice_rst_n(slice_rst_n)
  );

  // register access from hclk
  hdm_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(host_rst_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .live(live),
    .core_ready(core_ready_seen),
    .launch(launch),
    .launch_index(launch_index),
    .launch_write(launch_write),
    .done(done),
    .done_rdata(done_rdata)
  );

  hdm_cmd_sync u_cmd_sync (
    .hclk(hclk),
    .host_rst_n(host_rst_n),
    .launch(launch),
    .launch_index(launch_index),
    .launch_write(launch_write),
    .launch_wdata(ahb_wdata),
    .live(live),
    .core_ready_seen(core_ready_seen),
    .done(done),
    .done_rdata(done_rdata),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .access(access),
    .access_index(access_index),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  hdm_reg_file u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(access),
    .access_index(access_index),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .cmd_bist(cmd_bist),
    .cmd_power_up(cmd_power_up),
    .cmd_power_down(cmd_power_down),
    .periods(periods),
    .gate_width(gate_width),
    .slices_on(slices_on),
    .off_safe(off_safe),
    .aligned(aligned),
    .priming(priming),
    .acquiring(acquiring),
    .transforming(transforming),
    .bist_running(bist_running),
    .ready(ready),
    .framing_error(framing_error),
    .sync_lost(sync_lost),
    .refused(acq_refused | power_refused),
    .power_fail(power_abort),
    .saturated(|band_sts_sat),
    .bist_done(band_bist_done),
    .bist_fail(band_bist_fail),
    .frame_sent(frame_counted)
  );

  // acquisition
  hdm_gate_seq u_gate (
    .clk(clk),
    .rst_n(core_rst_n),
    .gate_strobe(gate_strobe),
    .gate_pulse(gate_pulse),
    .start(gate_start),
    .stop(gate_stop),
    .periods(periods),
    .width(gate_width),
    .strobe(strobe),
    .record_row(record_row),
    .record_keep(record_keep),
    .record_last(record_last),
    .active(gate_active),
    .keeping(gate_keeping)
  );

  hdm_input_dist u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .strobe(strobe),
    .record_row(record_row),
    .record_keep(record_keep),
    .record_last(record_last),
    .drop_kept(drop_kept),
    .aligned(aligned),
    .framing_error(framing_error),
    .sync_lost(sync_lost),
    .frame_done(frame_done),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_row(in_row),
    .in_bins(in_bins)
  );

  hdm_acq_ctrl u_acq (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .cmd_bist(cmd_bist),
    .periods(periods),
    .slices_on(slices_on),
    .slices_ready(&band_sts_ready),
    .merge_idle(results_idle),
    .aligned(aligned),
    .power_abort(power_abort),
    .gate_active(gate_active),
    .gate_keeping(gate_keeping),
    .frame_done(frame_done),
    .frame_sent(frame_sent),
    .gate_start(gate_start),
    .gate_stop(gate_stop),
    .drop_kept(drop_kept),
    .ctl_transform(ctl_transform),
    .ctl_clear(ctl_clear),
    .ctl_bist(ctl_bist),
    .ready(ready),
    .refused(acq_refused),
    .priming(priming),
    .acquiring(acquiring),
    .transforming(transforming),
    .bist_running(bist_running),
    .frame_counted(frame_counted)
  );

  // power
  hdm_power_ctrl u_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .pwr_good(pwr_good),
    .fault_n(fault_n),
    .fail_set_n(fail_set_n),
    .cmd_power_up(cmd_power_up),
    .cmd_power_down(cmd_power_down),
    .ready(ready),
    .refused(power_refused),
    .clamp(clamp),
    .input_enable(input_enable),
    .clock_enable(clock_enable),
    .slice_reset_n(reset_release),
    .slices_on(slices_on),
    .slices_off(slices_off),
    .off_safe(off_safe),
    .power_abort(power_abort)
  );

  // scan reaches a slice only while its inputs are released or in test_mode
  assign scan_release = input_enable | test_mode;
  assign slice_scan_en = scan_en & scan_release;

  // results
  hdm_result_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .res_valid(band_res_valid),
    .res_data(band_res_data),
    .res_last(band_res_last),
    .res_credit(res_credit),
    .power_abort(power_abort),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .idle(merge_idle),
    .frame_sent(frame_sent)
  );

  assign results_idle = merge_idle & ~|slice_res_credit & ~|band_res_valid;

  // slice 0
  hdm_slice_band u_band0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .input_enable(input_enable),
    .reset_release(reset_release),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_bin(in_bins[0+:16]),
    .in_row(in_row),
    .ctl_transform(ctl_transform),
    .ctl_clear(ctl_clear),
    .ctl_bist(ctl_bist),
    .res_credit(res_credit),
    .slice_rst_n(band_rst_n[0]),
    .slice_in_valid(slice_in_valid[0]),
    .slice_in_first(slice_in_first[0]),
    .slice_in_bin(slice_in_bin[0]),
    .slice_in_row(slice_in_row[0]),
    .slice_ctl_transform(slice_ctl_transform[0]),
    .slice_ctl_clear(slice_ctl_clear[0]),
    .slice_ctl_bist(slice_ctl_bist[0]),
    .slice_res_credit(slice_res_credit[0]),
    .slice_res_valid(safe_res_valid[0]),
    .slice_res_data(safe_res_data[0]),
    .slice_res_last(safe_res_last[0]),
    .slice_sts_ready(safe_sts_ready[0]),
    .slice_sts_sat(safe_sts_sat[0]),
    .slice_bist_done(safe_bist_done[0]),
    .slice_bist_fail(safe_bist_fail[0]),
    .res_valid(band_res_valid[0]),
    .res_data(band_res_data[0]),
    .res_last(band_res_last[0]),
    .sts_ready(band_sts_ready[0]),
    .sts_sat(band_sts_sat[0]),
    .bist_done(band_bist_done[0]),
    .bist_fail(band_bist_fail[0])
  );

  hdm_clock_gate u_clock_gate0 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(slice_scan_en),
    .gated_clk(slice_clk[0])
  );

  assign slice_scan_in[0] = scan_in[0+:4] & {4{scan_release}};

  hdm_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(slice_scan_en),
    .scan_in(slice_scan_in[0]),
    .scan_out(raw_scan_out[0]),
    .in_valid(slice_in_valid[0]),
    .in_first(slice_in_first[0]),
    .in_bin(slice_in_bin[0]),
    .in_row(slice_in_row[0]),
    .ctl_transform(slice_ctl_transform[0]),
    .ctl_clear(slice_ctl_clear[0]),
    .ctl_bist(slice_ctl_bist[0]),
    .res_credit(slice_res_credit[0]),
    .res_valid(raw_res_valid[0]),
    .res_data(raw_res_data[0]),
    .res_last(raw_res_last[0]),
    .sts_ready(raw_sts_ready[0]),
    .sts_sat(raw_sts_sat[0]),
    .bist_done(raw_bist_done[0]),
    .bist_fail(raw_bist_fail[0])
  );

  hdm_iso_clamp #(
    .WIDTH(45)
  ) u_clamp0 (
    .clamp(clamp),
    .test_mode(test_mode),
    .data_in({raw_scan_out[0], raw_bist_fail[0], raw_bist_done[0], raw_sts_sat[0], raw_sts_ready[0], raw_res_last[0], raw_res_data[0], raw_res_valid[0]}),
    .data_out({safe_scan_out[0], safe_bist_fail[0], safe_bist_done[0], safe_sts_sat[0], safe_sts_ready[0], safe_res_last[0], safe_res_data[0], safe_res_valid[0]})
  );

  // slice 1
  hdm_slice_band u_band1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .input_enable(input_enable),
    .reset_release(reset_release),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_bin(in_bins[16+:16]),
    .in_row(in_row),
    .ctl_transform(ctl_transform),
    .ctl_clear(ctl_clear),
    .ctl_bist(ctl_bist),
    .res_credit(res_credit),
    .slice_rst_n(band_rst_n[1]),
    .slice_in_valid(slice_in_valid[1]),
    .slice_in_first(slice_in_first[1]),
    .slice_in_bin(slice_in_bin[1]),
    .slice_in_row(slice_in_row[1]),
    .slice_ctl_transform(slice_ctl_transform[1]),
    .slice_ctl_clear(slice_ctl_clear[1]),
    .slice_ctl_bist(slice_ctl_bist[1]),
    .slice_res_credit(slice_res_credit[1]),
    .slice_res_valid(safe_res_valid[1]),
    .slice_res_data(safe_res_data[1]),
    .slice_res_last(safe_res_last[1]),
    .slice_sts_ready(safe_sts_ready[1]),
    .slice_sts_sat(safe_sts_sat[1]),
    .slice_bist_done(safe_bist_done[1]),
    .slice_bist_fail(safe_bist_fail[1]),
    .res_valid(band_res_valid[1]),
    .res_data(band_res_data[1]),
    .res_last(band_res_last[1]),
    .sts_ready(band_sts_ready[1]),
    .sts_sat(band_sts_sat[1]),
    .bist_done(band_bist_done[1]),
    .bist_fail(band_bist_fail[1])
  );

  hdm_clock_gate u_clock_gate1 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(slice_scan_en),
    .gated_clk(slice_clk[1])
  );

  assign slice_scan_in[1] = scan_in[4+:4] & {4{scan_release}};

  hdm_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(slice_scan_en),
    .scan_in(slice_scan_in[1]),
    .scan_out(raw_scan_out[1]),
    .in_valid(slice_in_valid[1]),
    .in_first(slice_in_first[1]),
    .in_bin(slice_in_bin[1]),
    .in_row(slice_in_row[1]),
    .ctl_transform(slice_ctl_transform[1]),
    .ctl_clear(slice_ctl_clear[1]),
    .ctl_bist(slice_ctl_bist[1]),
    .res_credit(slice_res_credit[1]),
    .res_valid(raw_res_valid[1]),
    .res_data(raw_res_data[1]),
    .res_last(raw_res_last[1]),
    .sts_ready(raw_sts_ready[1]),
    .sts_sat(raw_sts_sat[1]),
    .bist_done(raw_bist_done[1]),
    .bist_fail(raw_bist_fail[1])
  );

  hdm_iso_clamp #(
    .WIDTH(45)
  ) u_clamp1 (
    .clamp(clamp),
    .test_mode(test_mode),
    .data_in({raw_scan_out[1], raw_bist_fail[1], raw_bist_done[1], raw_sts_sat[1], raw_sts_ready[1], raw_res_last[1], raw_res_data[1], raw_res_valid[1]}),
    .data_out({safe_scan_out[1], safe_bist_fail[1], safe_bist_done[1], safe_sts_sat[1], safe_sts_ready[1], safe_res_last[1], safe_res_data[1], safe_res_valid[1]})
  );

  // slice 2
  hdm_slice_band u_band2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .input_enable(input_enable),
    .reset_release(reset_release),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_bin(in_bins[32+:16]),
    .in_row(in_row),
    .ctl_transform(ctl_transform),
    .ctl_clear(ctl_clear),
    .ctl_bist(ctl_bist),
    .res_credit(res_credit),
    .slice_rst_n(band_rst_n[2]),
    .slice_in_valid(slice_in_valid[2]),
    .slice_in_first(slice_in_first[2]),
    .slice_in_bin(slice_in_bin[2]),
    .slice_in_row(slice_in_row[2]),
    .slice_ctl_transform(slice_ctl_transform[2]),
    .slice_ctl_clear(slice_ctl_clear[2]),
    .slice_ctl_bist(slice_ctl_bist[2]),
    .slice_res_credit(slice_res_credit[2]),
    .slice_res_valid(safe_res_valid[2]),
    .slice_res_data(safe_res_data[2]),
    .slice_res_last(safe_res_last[2]),
    .slice_sts_ready(safe_sts_ready[2]),
    .slice_sts_sat(safe_sts_sat[2]),
    .slice_bist_done(safe_bist_done[2]),
    .slice_bist_fail(safe_bist_fail[2]),
    .res_valid(band_res_valid[2]),
    .res_data(band_res_data[2]),
    .res_last(band_res_last[2]),
    .sts_ready(band_sts_ready[2]),
    .sts_sat(band_sts_sat[2]),
    .bist_done(band_bist_done[2]),
    .bist_fail(band_bist_fail[2])
  );

  hdm_clock_gate u_clock_gate2 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(slice_scan_en),
    .gated_clk(slice_clk[2])
  );

  assign slice_scan_in[2] = scan_in[8+:4] & {4{scan_release}};

  hdm_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(slice_scan_en),
    .scan_in(slice_scan_in[2]),
    .scan_out(raw_scan_out[2]),
    .in_valid(slice_in_valid[2]),
    .in_first(slice_in_first[2]),
    .in_bin(slice_in_bin[2]),
    .in_row(slice_in_row[2]),
    .ctl_transform(slice_ctl_transform[2]),
    .ctl_clear(slice_ctl_clear[2]),
    .ctl_bist(slice_ctl_bist[2]),
    .res_credit(slice_res_credit[2]),
    .res_valid(raw_res_valid[2]),
    .res_data(raw_res_data[2]),
    .res_last(raw_res_last[2]),
    .sts_ready(raw_sts_ready[2]),
    .sts_sat(raw_sts_sat[2]),
    .bist_done(raw_bist_done[2]),
    .bist_fail(raw_bist_fail[2])
  );

  hdm_iso_clamp #(
    .WIDTH(45)
  ) u_clamp2 (
    .clamp(clamp),
    .test_mode(test_mode),
    .data_in({raw_scan_out[2], raw_bist_fail[2], raw_bist_done[2], raw_sts_sat[2], raw_sts_ready[2], raw_res_last[2], raw_res_data[2], raw_res_valid[2]}),
    .data_out({safe_scan_out[2], safe_bist_fail[2], safe_bist_done[2], safe_sts_sat[2], safe_sts_ready[2], safe_res_last[2], safe_res_data[2], safe_res_valid[2]})
  );

  // slice 3
  hdm_slice_band u_band3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .input_enable(input_enable),
    .reset_release(reset_release),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_bin(in_bins[48+:16]),
    .in_row(in_row),
    .ctl_transform(ctl_transform),
    .ctl_clear(ctl_clear),
    .ctl_bist(ctl_bist),
    .res_credit(res_credit),
    .slice_rst_n(band_rst_n[3]),
    .slice_in_valid(slice_in_valid[3]),
    .slice_in_first(slice_in_first[3]),
    .slice_in_bin(slice_in_bin[3]),
    .slice_in_row(slice_in_row[3]),
    .slice_ctl_transform(slice_ctl_transform[3]),
    .slice_ctl_clear(slice_ctl_clear[3]),
    .slice_ctl_bist(slice_ctl_bist[3]),
    .slice_res_credit(slice_res_credit[3]),
    .slice_res_valid(safe_res_valid[3]),
    .slice_res_data(safe_res_data[3]),
    .slice_res_last(safe_res_last[3]),
    .slice_sts_ready(safe_sts_ready[3]),
    .slice_sts_sat(safe_sts_sat[3]),
    .slice_bist_done(safe_bist_done[3]),
    .slice_bist_fail(safe_bist_fail[3]),
    .res_valid(band_res_valid[3]),
    .res_data(band_res_data[3]),
    .res_last(band_res_last[3]),
    .sts_ready(band_sts_ready[3]),
    .sts_sat(band_sts_sat[3]),
    .bist_done(band_bist_done[3]),
    .bist_fail(band_bist_fail[3])
  );

  hdm_clock_gate u_clock_gate3 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(slice_scan_en),
    .gated_clk(slice_clk[3])
  );

  assign slice_scan_in[3] = scan_in[12+:4] & {4{scan_release}};

  hdm_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(slice_scan_en),
    .scan_in(slice_scan_in[3]),
    .scan_out(raw_scan_out[3]),
    .in_valid(slice_in_valid[3]),
    .in_first(slice_in_first[3]),
    .in_bin(slice_in_bin[3]),
    .in_row(slice_in_row[3]),
    .ctl_transform(slice_ctl_transform[3]),
    .ctl_clear(slice_ctl_clear[3]),
    .ctl_bist(slice_ctl_bist[3]),
    .res_credit(slice_res_credit[3]),
    .res_valid(raw_res_valid[3]),
    .res_data(raw_res_data[3]),
    .res_last(raw_res_last[3]),
    .sts_ready(raw_sts_ready[3]),
    .sts_sat(raw_sts_sat[3]),
    .bist_done(raw_bist_done[3]),
    .bist_fail(raw_bist_fail[3])
  );

  hdm_iso_clamp #(
    .WIDTH(45)
  ) u_clamp3 (
    .clamp(clamp),
    .test_mode(test_mode),
    .data_in({raw_scan_out[3], raw_bist_fail[3], raw_bist_done[3], raw_sts_sat[3], raw_sts_ready[3], raw_res_last[3], raw_res_data[3], raw_res_valid[3]}),
    .data_out({safe_scan_out[3], safe_bist_fail[3], safe_bist_done[3], safe_sts_sat[3], safe_sts_ready[3], safe_res_last[3], safe_res_data[3], safe_res_valid[3]})
  );

  // the top's own chains are stitched after placement
  assign scan_out = {{TOP_CHAINS{1'b0}}, safe_scan_out};

  // nothing may drive a slice while it is off, since its rail may be down
  held_low: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    slices_off && !test_mode |-> {slice_rst_n, slice_in_valid, slice_in_first, slice_in_bin, slice_in_row, slice_ctl_transform, slice_ctl_clear, slice_ctl_bist, slice_res_credit, slice_scan_in, slice_scan_en, clock_enable} == '0
  );

endmodule
