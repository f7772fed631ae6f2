// Comrie-BTBP top

module btbp
  import btbp_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         fill_valid,
  input  logic [47:0]  fill_addr,
  input  logic [2:0]   fill_way,
  input  logic [511:0] fill_data,
  output logic         fill_ready,

  input  logic         lkp_valid,
  input  logic [42:0]  lkp_addr,
  output logic         lkp_rsp_valid,
  output logic         lkp_rsp_hit,
  output logic [2:0]   lkp_rsp_way,
  output logic [1:0]   lkp_rsp_more,
  output logic [2:0]   lkp_rsp_br0_type,
  output logic [2:0]   lkp_rsp_br0_offset,
  output logic [47:0]  lkp_rsp_br0_target,
  output logic [2:0]   lkp_rsp_br1_type,
  output logic [2:0]   lkp_rsp_br1_offset,
  output logic [47:0]  lkp_rsp_br1_target,

  input  logic         fetched_valid,
  input  logic [41:0]  fetched_addr,

  output logic         l2_req_valid,
  output logic [41:0]  l2_req_addr,
  input  logic         l2_req_ready,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic core_port_rst;
  logic core_logic_rst;
  logic cfg_port_rst;
  logic cfg_logic_rst;
  logic clock_test_enable;

  logic install_en;
  logic footprint_en;
  logic replay_en;
  logic [7:0] wait_limit;
  logic [5:0] replay_min;
  logic [3:0] l2_gap;

  logic arrays_busy;
  logic clear_done;
  logic mbist_fail_any;
  logic [4:0] fail_macro;
  mbist_cmd_t mbist_cmd;
  logic [15:0] buffer_fail;
  logic [3:0] footprint_fail;

  logic [1:0] issue_valid;
  install_t issue0;
  install_t issue1;
  logic [7:0] bank_release;

  logic event_fill_line;
  logic event_misaligned;
  logic event_lookup;
  logic event_lookup_hit;
  logic [3:0] event_installs;
  logic [3:0] event_install_drops;
  logic event_region_entry;
  logic event_region_drop;
  logic event_table_hit;
  logic event_replay_drop;
  logic event_l2_request;
  logic event_l2_filtered;
  logic [4*EVENTS-1:0] event_count;

  // scan chains are stitched by the flow
  assign scan_out = '0;
  assign clock_test_enable = scan_en | test_mode;

  // reset synchronizers
  btbp_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .port_rst  (core_port_rst),
    .logic_rst (core_logic_rst)
  );

  btbp_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .port_rst  (cfg_port_rst),
    .logic_rst (cfg_logic_rst)
  );

  // fill, predecode, compaction and install queue
  btbp_install_path #(
    .SLOTS (SLOTS)
  ) u_install (
    .clk               (clk),
    .logic_rst         (core_logic_rst),
    .port_rst          (core_port_rst),
    .arrays_busy       (arrays_busy),
    .clock_test_enable (clock_test_enable),
    .install_en        (install_en),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_way          (fill_way),
    .fill_data         (fill_data),
    .fill_ready        (fill_ready),
    .issue_valid       (issue_valid),
    .issue0            (issue0),
    .issue1            (issue1),
    .bank_release      (bank_release),
    .event_fill_line   (event_fill_line),
    .event_misaligned  (event_misaligned)
  );

  // prefetch buffer banks and lookup
  btbp_buffer u_buffer (
    .clk                 (clk),
    .logic_rst           (core_logic_rst),
    .port_rst            (core_port_rst),
    .clock_test_enable   (clock_test_enable),
    .arrays_busy         (arrays_busy),
    .lkp_valid           (lkp_valid),
    .lkp_addr            (lkp_addr),
    .lkp_rsp_valid       (lkp_rsp_valid),
    .lkp_rsp_hit         (lkp_rsp_hit),
    .lkp_rsp_way         (lkp_rsp_way),
    .lkp_rsp_more        (lkp_rsp_more),
    .lkp_rsp_br0_type    (lkp_rsp_br0_type),
    .lkp_rsp_br0_offset  (lkp_rsp_br0_offset),
    .lkp_rsp_br0_target  (lkp_rsp_br0_target),
    .lkp_rsp_br1_type    (lkp_rsp_br1_type),
    .lkp_rsp_br1_offset  (lkp_rsp_br1_offset),
    .lkp_rsp_br1_target  (lkp_rsp_br1_target),
    .issue_valid         (issue_valid),
    .issue0              (issue0),
    .issue1              (issue1),
    .bank_release        (bank_release),
    .wait_limit          (wait_limit),
    .mbist_cmd           (mbist_cmd),
    .mbist_fail          (buffer_fail),
    .event_lookup        (event_lookup),
    .event_lookup_hit    (event_lookup_hit),
    .event_installs      (event_installs),
    .event_install_drops (event_install_drops)
  );

  // region trackers, footprint table and replay
  btbp_footprint u_footprint (
    .clk                (clk),
    .logic_rst          (core_logic_rst),
    .port_rst           (core_port_rst),
    .clock_test_enable  (clock_test_enable),
    .arrays_busy        (arrays_busy),
    .footprint_en       (footprint_en),
    .replay_en          (replay_en),
    .replay_min         (replay_min),
    .l2_gap             (l2_gap),
    .fetched_valid      (fetched_valid),
    .fetched_addr       (fetched_addr),
    .l2_req_valid       (l2_req_valid),
    .l2_req_addr        (l2_req_addr),
    .l2_req_ready       (l2_req_ready),
    .mbist_cmd          (mbist_cmd),
    .mbist_fail         (footprint_fail),
    .event_region_entry (event_region_entry),
    .event_region_drop  (event_region_drop),
    .event_table_hit    (event_table_hit),
    .event_replay_drop  (event_replay_drop),
    .event_l2_request   (event_l2_request),
    .event_l2_filtered  (event_l2_filtered)
  );

  // memory test and clear
  btbp_mbist u_mbist (
    .clk            (clk),
    .logic_rst      (core_logic_rst),
    .mbist_en       (mbist_en),
    .mbist_fail     ({footprint_fail, buffer_fail}),
    .mbist_cmd      (mbist_cmd),
    .arrays_busy    (arrays_busy),
    .clear_done     (clear_done),
    .mbist_done     (mbist_done),
    .mbist_fail_out (mbist_fail_any),
    .fail_macro     (fail_macro)
  );

  assign mbist_fail = mbist_fail_any;

  // event increments, in counter order
  assign event_count[4*EVENT_FILL_LINES +: 4] = {3'd0, event_fill_line};
  assign event_count[4*EVENT_INSTALLS +: 4] = event_installs;
  assign event_count[4*EVENT_INSTALL_DROPS +: 4] = event_install_drops;
  assign event_count[4*EVENT_LOOKUPS +: 4] = {3'd0, event_lookup};
  assign event_count[4*EVENT_LOOKUP_HITS +: 4] = {3'd0, event_lookup_hit};
  assign event_count[4*EVENT_REGION_ENTRIES +: 4] = {3'd0, event_region_entry};
  assign event_count[4*EVENT_REGION_DROPS +: 4] = {3'd0, event_region_drop};
  assign event_count[4*EVENT_TABLE_HITS +: 4] = {3'd0, event_table_hit};
  assign event_count[4*EVENT_REPLAY_DROPS +: 4] = {3'd0, event_replay_drop};
  assign event_count[4*EVENT_L2_REQUESTS +: 4] = {3'd0, event_l2_request};
  assign event_count[4*EVENT_L2_FILTERED +: 4] = {3'd0, event_l2_filtered};
  assign event_count[4*EVENT_MISALIGNED +: 4] = {3'd0, event_misaligned};

  // register port, crossing and counters
  btbp_register_block u_registers (
    .clk           (clk),
    .logic_rst     (core_logic_rst),
    .clock_test_enable (clock_test_enable),
    .cfg_clk       (cfg_clk),
    .cfg_port_rst  (cfg_port_rst),
    .cfg_logic_rst (cfg_logic_rst),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .install_en    (install_en),
    .footprint_en  (footprint_en),
    .replay_en     (replay_en),
    .wait_limit    (wait_limit),
    .replay_min    (replay_min),
    .l2_gap        (l2_gap),
    .event_count   (event_count),
    .misaligned    (event_misaligned),
    .clear_done    (clear_done),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail_any),
    .fail_macro    (fail_macro)
  );

endmodule
