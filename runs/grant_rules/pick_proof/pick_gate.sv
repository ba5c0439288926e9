// Candidate picks with the held client steering a last choice.
module pick_gate
  import pick_turn_pkg::*;
(
  input  logic [NC-1:0] low,
  input  logic [NC-1:0] heavy_pool,
  input  logic [NC-1:0] rest,
  input  logic [NC-1:0] last,
  input  logic [NC-1:0] soon,
  input  logic [4:0]    held_index,
  input  logic          held_valid,
  output logic [NC-1:0] pick1,
  output logic [NC-1:0] pick2
);

  // held client, one-hot as its registers hold it
  logic [NC-1:0] held;

  assign held = held_valid ? (NC'(1) << held_index) : '0;

  logic [NC-1:0] first;
  logic [NC-1:0] second;

  always_comb begin
    first  = first_of(low, heavy_pool, rest, last);
    second = first_of(low & ~first, heavy_pool & ~first, rest & ~first, last);
    if (|(held & soon)) begin
      pick1 = held;
      pick2 = |(first & held) ? second : first;
    end else begin
      pick1 = first;
      pick2 = second;
    end
  end

endmodule
