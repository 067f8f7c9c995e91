// Window cut from the two words of one bank's gather
module window_extract #(
  parameter int PIXELS = 5
) (
  input  logic [511:0]        words,
  input  logic [5:0]          offset,
  input  logic [PIXELS-1:0]   keep,
  input  logic                replace,
  input  logic [4:0]          replace_pixel,
  input  logic [7:0]          replace_value,
  output logic [PIXELS*8-1:0] window
);

  // Column c sits at c mod 64 of the two words, so the window starting at
  // column x - 2 is the 64-pixel ring turned by (x - 2) mod 64. The largest
  // step goes first, so that each later step needs fewer pixels.
  logic [(PIXELS+31)*8-1:0] by32;
  logic [(PIXELS+15)*8-1:0] by16;
  logic [(PIXELS+7)*8-1:0]  by8;
  logic [(PIXELS+3)*8-1:0]  by4;
  logic [(PIXELS+1)*8-1:0]  by2;
  logic [PIXELS*8-1:0]      by1;

  for (genvar i = 0; i < PIXELS + 31; i++) begin : g_by32
    assign by32[8*i +: 8] = offset[5] ? words[8*((i+32)%64) +: 8] : words[8*i +: 8];
  end

  for (genvar i = 0; i < PIXELS + 15; i++) begin : g_by16
    assign by16[8*i +: 8] = offset[4] ? by32[8*(i+16) +: 8] : by32[8*i +: 8];
  end

  for (genvar i = 0; i < PIXELS + 7; i++) begin : g_by8
    assign by8[8*i +: 8] = offset[3] ? by16[8*(i+8) +: 8] : by16[8*i +: 8];
  end

  for (genvar i = 0; i < PIXELS + 3; i++) begin : g_by4
    assign by4[8*i +: 8] = offset[2] ? by8[8*(i+4) +: 8] : by8[8*i +: 8];
  end

  for (genvar i = 0; i < PIXELS + 1; i++) begin : g_by2
    assign by2[8*i +: 8] = offset[1] ? by4[8*(i+2) +: 8] : by4[8*i +: 8];
  end

  for (genvar i = 0; i < PIXELS; i++) begin : g_by1
    assign by1[8*i +: 8] = offset[0] ? by2[8*(i+1) +: 8] : by2[8*i +: 8];
  end

  // Borders and the replaced pixel
  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    assign window[8*p +: 8] = (replace && replace_pixel == 5'(p)) ? replace_value
                            : keep[p] ? by1[8*p +: 8]
                            : 8'd0;
  end

endmodule
