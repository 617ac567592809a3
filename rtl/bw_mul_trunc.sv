// Truncated 16 x 16 signed Baugh-Wooley product in carry-save form
//
// Following the approximate Baugh-Wooley multiplier of "Approximate Computing
// Circuits for Embedded Tactile Data Processing" (Electronics, 2022), Section
// 5.1.2, the partial products of the six lowest columns are left out entirely.
// Every kept term lies in column 6 or above, so sum + carry (mod 2^32) is exactly
// (a*b - D) / 64 sign-extended to 32 bits, where D is the dropped part. Bit n of
// each output row carries column n + 6, and the final add is left to the user.

module bw_mul_trunc (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // 3:2 compressor on whole rows
  function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Partial-product rows
  // Row j holds a * b[j] at columns j to j + 15, with the sign terms inverted
  // (a[15] in rows 0 to 14, all of row 15 but a[15] & b[15]).
  logic [15:0] product_bits [16];
  logic [37:0] placed [16];
  logic [31:0] row [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      product_bits[j] = a & {16{b[j]}};
      if (j == 15) begin
        product_bits[j][14:0] = ~product_bits[j][14:0];
      end else begin
        product_bits[j][15] = ~product_bits[j][15];
      end
      placed[j] = {22'd0, product_bits[j]} << j;
      row[j] = placed[j][37:6];
    end

    // Baugh-Wooley constants 2^16 and 2^31 to 2^37, placed in free bits of row 0
    row[0][10] = 1'b1;
    row[0][31:25] = 7'h7f;
  end

  // Carry-save tree, 16 rows to 2 in six levels
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2 * g] = csa_sum(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    end
    level1[10] = row[15];

    for (int g = 0; g < 3; g++) begin
      level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      level4[2 * g] = csa_sum(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      level4[2 * g + 1] = csa_carry(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    sum = csa_sum(level5[0], level5[1], level5[2]);
    carry = csa_carry(level5[0], level5[1], level5[2]);
  end

endmodule
