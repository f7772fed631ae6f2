// Register port front end

module btbp_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_port_rst,
  input  logic        cfg_logic_rst,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:2] reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [7:0]  access_wdata,
  input  logic        done_synced,
  input  logic [31:0] read_data
);

  logic start;
  logic finish;

  // A new transfer waits until the core has dropped done from the last one.
  assign start = reg_req & ~reg_ack & ~request & ~done_synced & ~cfg_port_rst;
  assign finish = request & done_synced;

  // capture the request
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      access_write <= reg_wr;
      access_address <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // raise and drop the request level
  always_ff @(posedge cfg_clk) begin
    if (cfg_logic_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // raise and drop the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (cfg_port_rst) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // hold the read data
  always_ff @(posedge cfg_clk) begin
    if (finish && !access_write) begin
      reg_rdata <= read_data;
    end
  end

endmodule
