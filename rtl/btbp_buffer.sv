// Prefetch buffer with lookup

module btbp_buffer
  import btbp_pkg::*;
(
  input  logic        clk,
  input  logic        logic_rst,
  input  logic        port_rst,
  input  logic        clock_test_enable,
  input  logic        arrays_busy,
  input  logic        lkp_valid,
  input  logic [42:0] lkp_addr,
  output logic        lkp_rsp_valid,
  output logic        lkp_rsp_hit,
  output logic [2:0]  lkp_rsp_way,
  output logic [1:0]  lkp_rsp_more,
  output logic [2:0]  lkp_rsp_br0_type,
  output logic [2:0]  lkp_rsp_br0_offset,
  output logic [47:0] lkp_rsp_br0_target,
  output logic [2:0]  lkp_rsp_br1_type,
  output logic [2:0]  lkp_rsp_br1_offset,
  output logic [47:0] lkp_rsp_br1_target,
  input  logic [1:0]  issue_valid,
  input  install_t    issue0,
  input  install_t    issue1,
  output logic [7:0]  bank_release,
  input  logic [7:0]  wait_limit,
  input  mbist_cmd_t  mbist_cmd,
  output logic [15:0] mbist_fail,
  output logic        event_lookup,
  output logic        event_lookup_hit,
  output logic [3:0]  event_installs,
  output logic [3:0]  event_install_drops
);

  logic [7:0]       claim;
  logic [7:0]       claim_set;
  logic [7:0]       read_select;
  logic [13:0]      read_tag;
  logic [7:0]       select;
  logic [7:0]       bank_hit;
  payload_t [7:0]   bank_payload;
  payload_t         response;
  logic [7:0]       bank_install;
  logic [7:0]       bank_drop;

  // lookup pipeline and response mux
  btbp_lookup u_lookup (
    .clk              (clk),
    .port_rst         (port_rst),
    .arrays_busy      (arrays_busy),
    .lkp_valid        (lkp_valid),
    .lkp_addr         (lkp_addr),
    .claim            (claim),
    .claim_set        (claim_set),
    .read_select      (read_select),
    .read_tag         (read_tag),
    .select           (select),
    .bank_hit         (bank_hit),
    .bank_payload     (bank_payload),
    .lkp_rsp_valid    (lkp_rsp_valid),
    .lkp_rsp_hit      (lkp_rsp_hit),
    .lkp_rsp_payload  (response),
    .event_lookup     (event_lookup),
    .event_lookup_hit (event_lookup_hit)
  );

  assign lkp_rsp_way = response.way;
  assign lkp_rsp_more = response.more;
  assign lkp_rsp_br0_type = response.br0.kind;
  assign lkp_rsp_br0_offset = response.br0.offset;
  assign lkp_rsp_br0_target = response.br0.target;
  assign lkp_rsp_br1_type = response.br1.kind;
  assign lkp_rsp_br1_offset = response.br1.offset;
  assign lkp_rsp_br1_target = response.br1.target;

  // banks, two way macros each
  btbp_bank #(
    .BANK(0)
  ) u_bank0 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[0]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[0]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[0]),
    .lookup_hit     (bank_hit[0]),
    .lookup_payload (bank_payload[0]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[0]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[1:0]),
    .event_install  (bank_install[0]),
    .event_drop     (bank_drop[0])
  );

  btbp_bank #(
    .BANK(1)
  ) u_bank1 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[1]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[1]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[1]),
    .lookup_hit     (bank_hit[1]),
    .lookup_payload (bank_payload[1]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[1]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[3:2]),
    .event_install  (bank_install[1]),
    .event_drop     (bank_drop[1])
  );

  btbp_bank #(
    .BANK(2)
  ) u_bank2 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[2]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[2]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[2]),
    .lookup_hit     (bank_hit[2]),
    .lookup_payload (bank_payload[2]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[2]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[5:4]),
    .event_install  (bank_install[2]),
    .event_drop     (bank_drop[2])
  );

  btbp_bank #(
    .BANK(3)
  ) u_bank3 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[3]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[3]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[3]),
    .lookup_hit     (bank_hit[3]),
    .lookup_payload (bank_payload[3]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[3]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[7:6]),
    .event_install  (bank_install[3]),
    .event_drop     (bank_drop[3])
  );

  btbp_bank #(
    .BANK(4)
  ) u_bank4 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[4]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[4]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[4]),
    .lookup_hit     (bank_hit[4]),
    .lookup_payload (bank_payload[4]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[4]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[9:8]),
    .event_install  (bank_install[4]),
    .event_drop     (bank_drop[4])
  );

  btbp_bank #(
    .BANK(5)
  ) u_bank5 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[5]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[5]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[5]),
    .lookup_hit     (bank_hit[5]),
    .lookup_payload (bank_payload[5]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[5]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[11:10]),
    .event_install  (bank_install[5]),
    .event_drop     (bank_drop[5])
  );

  btbp_bank #(
    .BANK(6)
  ) u_bank6 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[6]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[6]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[6]),
    .lookup_hit     (bank_hit[6]),
    .lookup_payload (bank_payload[6]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[6]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[13:12]),
    .event_install  (bank_install[6]),
    .event_drop     (bank_drop[6])
  );

  btbp_bank #(
    .BANK(7)
  ) u_bank7 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .arrays_busy       (arrays_busy),
    .lookup_claim   (claim[7]),
    .lookup_set     (claim_set),
    .lookup_read    (read_select[7]),
    .lookup_tag     (read_tag),
    .lookup_select  (select[7]),
    .lookup_hit     (bank_hit[7]),
    .lookup_payload (bank_payload[7]),
    .issue_valid    (issue_valid),
    .issue0         (issue0),
    .issue1         (issue1),
    .bank_release   (bank_release[7]),
    .wait_limit     (wait_limit),
    .mbist_cmd      (mbist_cmd),
    .mbist_fail     (mbist_fail[15:14]),
    .event_install  (bank_install[7]),
    .event_drop     (bank_drop[7])
  );

  // count writes and drops of all banks
  always_comb begin
    event_installs = 4'd0;
    event_install_drops = 4'd0;
    for (int b = 0; b < 8; b++) begin
      event_installs = event_installs + {3'd0, bank_install[b]};
      event_install_drops = event_install_drops + {3'd0, bank_drop[b]};
    end
  end

endmodule
