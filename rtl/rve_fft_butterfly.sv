// =============================================================================
// rve_fft_butterfly.sv : scaled radix-2 butterfly with optional -j
// =============================================================================

module rve_fft_butterfly #(
  parameter bit ROTATE = 1'b1
) (
  input  logic [31:0] a,
  input  logic [31:0] c,
  input  logic        rotate,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  // Words are {imaginary, real}. For the -j of butterfly II the caller
  // swaps the halves of c a cycle early and sets rotate. Since -j * c is
  // (c_im, -c_re), only the imaginary sum and difference change places.
  logic               rotated;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] c_re;
  logic signed [17:0] c_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] difference_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_im;
  logic [15:0]        sum_im;
  logic [15:0]        difference_im;

  assign rotated = ROTATE & rotate;
  assign a_re    = 18'(signed'(a[15:0]));
  assign a_im    = 18'(signed'(a[31:16]));
  assign c_re    = 18'(signed'(c[15:0]));
  assign c_im    = 18'(signed'(c[31:16]));

  // Halving rounds with floor((v + 1) / 2)
  assign sum_re        = a_re + c_re + 18'sd1;
  assign difference_re = a_re - c_re + 18'sd1;
  assign plus_im       = a_im + c_im + 18'sd1;
  assign minus_im      = a_im - c_im + 18'sd1;

  assign sum_im        = rotated ? minus_im[16:1] : plus_im[16:1];
  assign difference_im = rotated ? plus_im[16:1] : minus_im[16:1];

  assign sum        = {sum_im, sum_re[16:1]};
  assign difference = {difference_im, difference_re[16:1]};

endmodule
