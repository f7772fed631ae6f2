// Behavioural model of the 256x64 macro

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [63:0]  rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [63:0]  wd_in;
  input          clk;
  input          ce_in;

  reg [63:0]  mem [0:255];
  reg [63:0]  data;
  reg         fault;

  reg [8*32-1:0]  fault_text;
  reg [8*256-1:0] path;
  integer         text_length;
  integer         path_length;
  integer         offset;
  integer         index;
  reg             same;

  // look for the fault plusarg in this instance's path
  initial begin
    fault = 1'b0;
    fault_text = 0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      $sformat(path, "%m");
      text_length = 0;
      while (text_length < 32 && fault_text[8*text_length +: 8] != 8'd0) begin
        text_length = text_length + 1;
      end
      path_length = 0;
      while (path_length < 256 && path[8*path_length +: 8] != 8'd0) begin
        path_length = path_length + 1;
      end
      for (offset = 0; offset + text_length <= path_length; offset = offset + 1) begin
        same = (text_length > 0);
        for (index = 0; index < text_length; index = index + 1) begin
          if (path[8*(offset+index) +: 8] != fault_text[8*index +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          fault = 1'b1;
        end
      end
    end
  end

  // overwrite the word, reading out the old one
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= {64{1'bx}};
      end
      data <= mem[addr_in];
    end else begin
      data <= {64{1'bx}};
    end
  end

  // hold bit 3 at one in a faulty instance
  assign rd_out = fault ? (data | 64'd8) : data;

endmodule
