// GF(2^10) arithmetic

package gf1024_pkg;

  localparam int GF_ORDER = 1023;
  localparam logic [10:0] GF_POLY = 11'h409;

  typedef logic [9:0] gf_t;

  // reduce a product of degree up to 18
  function automatic gf_t gf_reduce(input logic [18:0] wide);
    logic [18:0] folded;
    folded = wide;
    for (int i = 18; i >= 10; i--) begin
      folded = folded ^ ({19{folded[i]}} & (19'(GF_POLY) << (i - 10)));
    end
    return folded[9:0];
  endfunction

  // general multiply
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [18:0] wide;
    wide = '0;
    for (int i = 0; i < 10; i++) begin
      wide = wide ^ ({19{b[i]}} & (19'(a) << i));
    end
    return gf_reduce(wide);
  endfunction

  // square, a linear map
  function automatic gf_t gf_sqr(input gf_t a);
    logic [18:0] wide;
    wide = '0;
    for (int i = 0; i < 10; i++) begin
      wide[2*i] = a[i];
    end
    return gf_reduce(wide);
  endfunction

  // repeated squaring, a^(2^n)
  function automatic gf_t gf_sqr_n(input gf_t a, input int n);
    gf_t result;
    result = a;
    for (int i = 0; i < n; i++) begin
      result = gf_sqr(result);
    end
    return result;
  endfunction

  // alpha^e for any integer e
  function automatic gf_t gf_pow(input int e);
    int exponent;
    gf_t result;
    gf_t base;
    exponent = e % GF_ORDER;
    if (exponent < 0) begin
      exponent = exponent + GF_ORDER;
    end
    result = 10'h001;
    base = 10'h002;
    for (int i = 0; i < 10; i++) begin
      if (exponent[i]) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  // multiply by alpha^e; e must be a constant
  function automatic gf_t gf_mul_alpha(input gf_t a, input int e);
    return gf_mul(a, gf_pow(e));
  endfunction

  // inverse as a^1022 by the Itoh-Tsujii chain; zero maps to zero
  function automatic gf_t gf_inv(input gf_t a);
    gf_t power3;
    gf_t power15;
    gf_t power255;
    gf_t power511;
    power3 = gf_mul(gf_sqr(a), a);
    power15 = gf_mul(gf_sqr_n(power3, 2), power3);
    power255 = gf_mul(gf_sqr_n(power15, 4), power15);
    power511 = gf_mul(gf_sqr(power255), a);
    return gf_sqr(power511);
  endfunction

endpackage
