// Lookup pipeline and response mux

module btbp_lookup
  import btbp_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,
  input  logic                arrays_busy,
  input  logic                lkp_valid,
  input  logic [42:0]         lkp_addr,
  output logic [7:0]          claim,
  output logic [7:0]          claim_set,
  output logic [7:0]          read_select,
  output logic [13:0]         read_tag,
  output logic [7:0]          select,
  input  logic [7:0]          bank_hit,
  input  payload_t [7:0]      bank_payload,
  output logic                lkp_rsp_valid,
  output logic                lkp_rsp_hit,
  output payload_t            lkp_rsp_payload,
  output logic                event_lookup,
  output logic                event_lookup_hit
);

  logic        l0_valid;
  logic [42:0] l0_addr;
  logic        l1_valid;
  logic [7:0]  l1_select;
  logic [13:0] l1_tag;
  logic        l2_valid;

  logic        any_hit;
  payload_t    any_payload;

  // capture at the west edge
  always_ff @(posedge clk) begin
    if (port_rst) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_addr <= lkp_addr;
  end

  // claim the bank for the next cycle
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      claim[b] = l0_valid && (l0_addr[2:0] == 3'(b));
    end
  end

  assign claim_set = l0_addr[10:3];

  // carry bank select and tag to the read cycle
  // A lookup sampled while the arrays are busy selects no bank, so it answers as a miss.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      l1_valid <= 1'b0;
      l1_select <= 8'd0;
      l2_valid <= 1'b0;
      select <= 8'd0;
    end else begin
      l1_valid <= l0_valid;
      l1_select <= claim & {8{!arrays_busy}};
      l2_valid <= l1_valid;
      select <= l1_select;
    end
  end

  always_ff @(posedge clk) begin
    l1_tag <= buffer_tag(l0_addr);
  end

  // hand the read cycle's bank and tag to the banks
  // Each bank registers the tag beside its comparators at the read edge, so
  // the spine carries the tag in the L1 cycle and not in the compare cycle.
  assign read_select = l1_select;
  assign read_tag = l1_tag;

  // merge the bank results
  // Each bank returns zeros unless it is selected and hits, so an OR tree is the 8:1 mux.
  always_comb begin
    any_hit = |bank_hit;
    any_payload = '0;
    for (int b = 0; b < 8; b++) begin
      any_payload = any_payload | bank_payload[b];
    end
  end

  // register the response
  always_ff @(posedge clk) begin
    if (port_rst) begin
      lkp_rsp_valid <= 1'b0;
    end else begin
      lkp_rsp_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    lkp_rsp_hit <= any_hit;
    lkp_rsp_payload <= any_payload;
  end

  assign event_lookup = lkp_rsp_valid;
  assign event_lookup_hit = lkp_rsp_valid & lkp_rsp_hit;

endmodule
