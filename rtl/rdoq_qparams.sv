// Quantizer parameters of one mode from Qp', TU size and bit depth
module rdoq_qparams (
  input  logic [6:0]        qp,
  input  logic [1:0]        log2w_m2,
  input  logic [1:0]        log2h_m2,
  input  logic [1:0]        bitdepth_m8,
  output logic [6:0]        ls,
  output logic [14:0]       qs,
  output logic signed [5:0] dq_shift,
  output logic [5:0]        q_shift
);

  logic [7:0]  qp_plus;
  logic [13:0] qp_scaled;
  logic [4:0]  q6;
  logic [2:0]  qi;
  logic        rect;
  logic [2:0]  size_sum;
  logic [3:0]  bd_shift;

  // dependent quantization works at Qp' + 1
  assign qp_plus = 8'(qp) + 8'd1;

  // (x * 43) >> 8 equals x / 6 for every x up to 130, and x is at most 128
  assign qp_scaled = 14'(qp_plus) * 14'd43;
  assign q6 = qp_scaled[12:8];
  assign qi = 3'(qp_plus - 8'(q6) * 8'd6);

  // bdShift = B + rect + ((log2w + log2h) >> 1) - 4
  assign size_sum = 3'(log2w_m2) + 3'(log2h_m2);
  assign rect = size_sum[0];
  assign bd_shift = 4'(bitdepth_m8) + 4'(rect) + 4'(size_sum[2:1]) + 4'd6;

  assign dq_shift = 6'(bd_shift) - 6'd4 - 6'(q6);
  assign q_shift = 6'd24 + 6'(q6) - 6'(bd_shift);

  // level and quant scales
  always_comb begin
    case ({rect, qi})
      4'h0: ls = 7'd40;
      4'h1: ls = 7'd45;
      4'h2: ls = 7'd51;
      4'h3: ls = 7'd57;
      4'h4: ls = 7'd64;
      4'h5: ls = 7'd72;
      4'h8: ls = 7'd57;
      4'h9: ls = 7'd64;
      4'ha: ls = 7'd72;
      4'hb: ls = 7'd80;
      4'hc: ls = 7'd90;
      default: ls = 7'd102;
    endcase
  end

  always_comb begin
    case ({rect, qi})
      4'h0: qs = 15'd26214;
      4'h1: qs = 15'd23302;
      4'h2: qs = 15'd20560;
      4'h3: qs = 15'd18396;
      4'h4: qs = 15'd16384;
      4'h5: qs = 15'd14564;
      4'h8: qs = 15'd18396;
      4'h9: qs = 15'd16384;
      4'ha: qs = 15'd14564;
      4'hb: qs = 15'd13107;
      4'hc: qs = 15'd11651;
      default: qs = 15'd10280;
    endcase
  end

endmodule
