// Slot branch decode

module btbp_slot_decode
  import btbp_pkg::*;
(
  input  logic [31:0] insn,
  output logic [2:0]  kind,
  output logic [25:0] displacement
);

  logic jump;
  logic call;
  logic condition;
  logic compare;
  logic test;
  logic register_form;
  logic [3:0] opc;
  logic [5:0] op3;
  logic [4:0] rn;
  logic [4:0] op4;
  logic plain;
  logic authenticated;
  logic authenticated_zero;
  logic indirect;
  logic indirect_call;
  logic return_branch;

  // match immediate forms
  assign jump = insn[31:26] == 6'b000101;
  assign call = insn[31:26] == 6'b100101;
  assign condition = insn[31:24] == 8'h54;
  assign compare = insn[30:25] == 6'b011010;
  assign test = insn[30:25] == 6'b011011;

  // split register form fields
  assign register_form = (insn[31:25] == 7'b1101011) && (insn[20:16] == 5'b11111);
  assign opc = insn[24:21];
  assign op3 = insn[15:10];
  assign rn = insn[9:5];
  assign op4 = insn[4:0];

  // match register forms
  assign plain = (op3 == 6'b000000) && (op4 == 5'b00000);
  assign authenticated = op3[5:1] == 5'b00001;
  assign authenticated_zero = authenticated && (op4 == 5'b11111);
  assign indirect = register_form && (((opc == 4'b0000) && (plain || authenticated_zero)) || ((opc == 4'b1000) && authenticated));
  assign indirect_call = register_form && (((opc == 4'b0001) && (plain || authenticated_zero)) || ((opc == 4'b1001) && authenticated));
  assign return_branch = register_form && (opc == 4'b0010) && (plain || (authenticated_zero && (rn == 5'b11111)));

  // encode the kind
  always_comb begin
    kind = KIND_NONE;
    if (jump) begin
      kind = KIND_JUMP;
    end
    if (condition || compare || test) begin
      kind = KIND_COND;
    end
    if (call) begin
      kind = KIND_CALL;
    end
    if (return_branch) begin
      kind = KIND_RETURN;
    end
    if (indirect) begin
      kind = KIND_INDIRECT;
    end
    if (indirect_call) begin
      kind = KIND_INDIRECT_CALL;
    end
  end

  // sign-extend the word offset
  always_comb begin
    if (jump || call) begin
      displacement = insn[25:0];
    end else if (test) begin
      displacement = {{12{insn[18]}}, insn[18:5]};
    end else begin
      displacement = {{7{insn[23]}}, insn[23:5]};
    end
  end

endmodule
