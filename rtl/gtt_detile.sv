// =============================================================================
// gtt_detile.sv : fence bounds check and X/Y tile to linear page
// =============================================================================

module gtt_detile
  import gtt_pkg::*;
(
  input  logic [VA_W-1:0]  va,
  input  logic             tiled,
  input  fence_t           fence,
  output logic [VPN_W-1:0] vpn,
  output logic             fault
);

  // Pitch field is four bits wide, so 15 is the largest pitch it can name
  localparam int MIN_PITCH = 9;
  localparam int MAX_PITCH = 15;

  // ---------------------------------------------------------------------------
  // Bit maps
  // ---------------------------------------------------------------------------
  // X tile: lin[p+2:p] = va[11:9], lin[p-1:9] = va[p+2:12]
  function automatic logic [VA_W-1:0] x_linear(input logic [VA_W-1:0] address, input int pitch);
    logic [VA_W-1:0] linear;
    linear = address;
    for (int k = 9; k < VA_W; k++) begin
      if (k < pitch) begin
        linear[k] = address[k + 3];
      end else if (k <= pitch + 2) begin
        linear[k] = address[k - pitch + 9];
      end
    end
    return linear;
  endfunction

  // Y tile: lin[6:4] = va[11:9], lin[p-1:7] = va[p+4:12], lin[p+4:p] = va[8:4]
  function automatic logic [VA_W-1:0] y_linear(input logic [VA_W-1:0] address, input int pitch);
    logic [VA_W-1:0] linear;
    linear = address;
    for (int k = 4; k < VA_W; k++) begin
      if (k < pitch) begin
        linear[k] = address[k + 5];
      end else if (k <= pitch + 4) begin
        linear[k] = address[k - pitch + 4];
      end
    end
    return linear;
  endfunction

  // ---------------------------------------------------------------------------
  // Fence check
  // ---------------------------------------------------------------------------
  logic [VPN_W-1:0] va_page;
  logic             in_bounds;
  logic             pitch_legal;

  assign va_page     = va[VA_W-1:VA_W-VPN_W];
  assign in_bounds   = (va_page >= fence.base) && (va_page <= fence.limit);
  assign pitch_legal = fence.pitch_log2 >= 4'(MIN_PITCH);
  assign fault       = tiled && !(fence.enable && pitch_legal && in_bounds);

  // ---------------------------------------------------------------------------
  // Detile
  // ---------------------------------------------------------------------------
  logic [VA_W-1:0] linear;

  always_comb begin
    linear = va;
    if (tiled) begin
      for (int p = MIN_PITCH; p <= MAX_PITCH; p++) begin
        if (fence.pitch_log2 == 4'(p)) begin
          linear = fence.y_tile ? y_linear(va, p) : x_linear(va, p);
        end
      end
    end
  end

  assign vpn = linear[VA_W-1:VA_W-VPN_W];

endmodule
