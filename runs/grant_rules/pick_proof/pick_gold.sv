// Candidate picks with the held client removed before the second choice.
module pick_gold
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

  always_comb begin
    if (|(held & soon)) begin
      pick1 = held;
    end else begin
      pick1 = first_of(low, heavy_pool, rest, last);
    end
    pick2 = first_of(low & ~pick1, heavy_pool & ~pick1, rest & ~pick1, last);
  end

endmodule
