// Footprint prefetch path

module btbp_footprint (
  input  logic                 clk,
  input  logic                 logic_rst,
  input  logic                 clock_test_enable,
  input  logic                 port_rst,
  input  logic                 arrays_busy,
  input  logic                 footprint_en,
  input  logic                 replay_en,
  input  logic [5:0]           replay_min,
  input  logic [3:0]           l2_gap,
  input  logic                 fetched_valid,
  input  logic [41:0]          fetched_addr,
  output logic                 l2_req_valid,
  output logic [41:0]          l2_req_addr,
  input  logic                 l2_req_ready,
  input  btbp_pkg::mbist_cmd_t mbist_cmd,
  output logic [3:0]           mbist_fail,
  output logic                 event_region_entry,
  output logic                 event_region_drop,
  output logic                 event_table_hit,
  output logic                 event_replay_drop,
  output logic                 event_l2_request,
  output logic                 event_l2_filtered
);

  logic        request_valid;
  logic        request_writeback;
  logic [36:0] request_writeback_region;
  logic [31:0] request_writeback_footprint;
  logic [1:0]  request_writeback_way;
  logic [36:0] request_region;
  logic [4:0]  request_line;
  logic [1:0]  request_tracker;
  logic        request_full;

  logic        result_valid;
  logic        result_hit;
  logic [1:0]  result_tracker;
  logic [1:0]  result_way;
  logic [36:0] result_region;
  logic [31:0] result_footprint;

  logic        accept_valid;
  logic [41:0] accept_line;
  logic        queue_full;
  logic [16*42-1:0] history;
  logic [15:0] history_valid;

  btbp_tracker u_tracker (
    .clk(clk),
    .logic_rst(logic_rst),
    .port_rst(port_rst),
    .arrays_busy(arrays_busy),
    .footprint_en(footprint_en),
    .fetched_valid(fetched_valid),
    .fetched_addr(fetched_addr),
    .request_full(request_full),
    .request_valid(request_valid),
    .request_writeback(request_writeback),
    .request_writeback_region(request_writeback_region),
    .request_writeback_footprint(request_writeback_footprint),
    .request_writeback_way(request_writeback_way),
    .request_region(request_region),
    .request_line(request_line),
    .request_tracker(request_tracker),
    .result_valid(result_valid),
    .result_tracker(result_tracker),
    .result_way(result_way),
    .event_region_entry(event_region_entry),
    .event_region_drop(event_region_drop)
  );

  btbp_region_table u_region_table (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .arrays_busy(arrays_busy),
    .request_valid(request_valid),
    .request_writeback(request_writeback),
    .request_writeback_region(request_writeback_region),
    .request_writeback_footprint(request_writeback_footprint),
    .request_writeback_way(request_writeback_way),
    .request_region(request_region),
    .request_line(request_line),
    .request_tracker(request_tracker),
    .request_full(request_full),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_tracker(result_tracker),
    .result_way(result_way),
    .result_region(result_region),
    .result_footprint(result_footprint),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(mbist_fail)
  );

  assign event_table_hit = result_valid & result_hit;

  btbp_replay u_replay (
    .clk(clk),
    .logic_rst(logic_rst),
    .replay_en(replay_en),
    .replay_min(replay_min),
    .hit_valid(event_table_hit),
    .hit_region(result_region),
    .hit_footprint(result_footprint),
    .queue_full(queue_full),
    .history(history),
    .history_valid(history_valid),
    .accept_valid(accept_valid),
    .accept_line(accept_line),
    .event_replay_drop(event_replay_drop),
    .event_l2_filtered(event_l2_filtered)
  );

  btbp_l2_queue u_l2_queue (
    .clk(clk),
    .logic_rst(logic_rst),
    .port_rst(port_rst),
    .push_valid(accept_valid),
    .push_line(accept_line),
    .full(queue_full),
    .history(history),
    .history_valid(history_valid),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_ready(l2_req_ready),
    .l2_gap(l2_gap),
    .event_l2_request(event_l2_request)
  );

endmodule
