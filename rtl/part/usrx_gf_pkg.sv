// GF(2^8) arithmetic over x^8 + x^4 + x^3 + x^2 + 1
package usrx_gf_pkg;

  localparam logic [7:0] GF_POLY_LOW = 8'h1D;

  // Generic product. With one operand constant it folds to an XOR network.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{b[i]}});
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY_LOW : 8'h00);
    end
    return product;
  endfunction

  // powers of alpha
  function automatic logic [255*8-1:0] build_alpha_table();
    logic [255*8-1:0] table_bits;
    logic [7:0] power;
    power = 8'h01;
    for (int n = 0; n < 255; n++) begin
      table_bits[n*8 +: 8] = power;
      power = gf_mul(power, 8'h02);
    end
    return table_bits;
  endfunction

  localparam logic [255*8-1:0] ALPHA_TABLE = build_alpha_table();

  function automatic logic [7:0] gf_alpha(input int exponent);
    return ALPHA_TABLE[(exponent % 255)*8 +: 8];
  endfunction

  // Inversion goes through the composite field GF((2^4)^2), which is less than half the size of a
  // 256-entry table. The subfield polynomial is x^4 + x + 1 and the extension y^2 + y + NU.
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (shifted & {4{b[i]}});
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    logic [3:0] result;
    result = '0;
    for (int v = 1; v < 16; v++)
      if (gf16_mul(a, 4'(v)) == 4'd1)
        result = 4'(v);
    return result;
  endfunction

  // smallest NU for which y^2 + y + NU has no root in the subfield
  function automatic logic [3:0] find_nu();
    logic found;
    for (int nu = 1; nu < 16; nu++) begin
      found = 1'b0;
      for (int t = 0; t < 16; t++)
        if ((gf16_mul(4'(t), 4'(t)) ^ 4'(t)) == 4'(nu))
          found = 1'b1;
      if (!found)
        return 4'(nu);
    end
    return 4'd0;
  endfunction

  localparam logic [3:0] NU = find_nu();

  // composite element {h, l} stands for h*y + l
  function automatic logic [7:0] gfc_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high_product;
    high_product = gf16_mul(a[7:4], b[7:4]);
    return {high_product ^ gf16_mul(a[7:4], b[3:0]) ^ gf16_mul(a[3:0], b[7:4]),
            gf16_mul(high_product, NU) ^ gf16_mul(a[3:0], b[3:0])};
  endfunction

  function automatic logic [7:0] gfc_inv(input logic [7:0] a);
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    norm = gf16_mul(gf16_mul(a[7:4], a[7:4]), NU) ^ gf16_mul(a[7:4], a[3:0]) ^ gf16_mul(a[3:0], a[3:0]);
    norm_inverse = gf16_inv(norm);
    return {gf16_mul(a[7:4], norm_inverse), gf16_mul(a[7:4] ^ a[3:0], norm_inverse)};
  endfunction

  // Map to the composite field: column i is the image of alpha^i, where the image of alpha is the
  // first composite root of x^8 + x^4 + x^3 + x^2 + 1.
  function automatic logic [63:0] build_to_composite();
    logic [7:0] power [9];
    logic [7:0] value;
    logic [63:0] columns;
    columns = '0;
    for (int g = 2; g < 256; g++) begin
      power[0] = 8'd1;
      for (int i = 1; i < 9; i++)
        power[i] = gfc_mul(power[i-1], 8'(g));
      value = power[8] ^ power[4] ^ power[3] ^ power[2] ^ power[0];
      if (value == 8'd0 && columns == 64'd0)
        for (int i = 0; i < 8; i++)
          columns[i*8 +: 8] = power[i];
    end
    return columns;
  endfunction

  localparam logic [63:0] TO_COMPOSITE = build_to_composite();

  function automatic logic [7:0] apply_map(input logic [63:0] columns, input logic [7:0] a);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++)
      result = result ^ (columns[i*8 +: 8] & {8{a[i]}});
    return result;
  endfunction

  function automatic logic [63:0] build_from_composite();
    logic [63:0] columns;
    columns = '0;
    for (int k = 0; k < 8; k++)
      for (int a = 0; a < 256; a++)
        if (apply_map(TO_COMPOSITE, 8'(a)) == 8'(1 << k))
          columns[k*8 +: 8] = 8'(a);
    return columns;
  endfunction

  localparam logic [63:0] FROM_COMPOSITE = build_from_composite();

  // inverse, with 0 mapped to 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return apply_map(FROM_COMPOSITE, gfc_inv(apply_map(TO_COMPOSITE, a)));
  endfunction

endpackage
