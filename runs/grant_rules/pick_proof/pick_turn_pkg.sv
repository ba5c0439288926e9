// Turn functions of the grant choice, as in fxs_reserve.
package pick_turn_pkg;
  localparam int NC = 32;

  function automatic logic [NC-1:0] next_turn(input logic [NC-1:0] request, input logic [NC-1:0] last);
    logic [2*NC-1:0] wide;
    logic [2*NC-1:0] after;
    logic            found;
    logic            seen;

    wide      = {request, request};
    next_turn = '0;
    found     = 1'b0;
    seen      = 1'b0;
    for (int i = 0; i < 2 * NC; i++) begin
      after[i] = seen;
      if (i < NC) begin
        seen = seen || last[i];
      end
    end
    for (int i = 0; i < 2 * NC; i++) begin
      if (!found && wide[i] && after[i]) begin
        next_turn = next_turn | (NC'(1) << (i % NC));
        found     = 1'b1;
      end
    end
  endfunction

  function automatic logic [NC-1:0] first_of(input logic [NC-1:0] low, input logic [NC-1:0] heavy_pool,
                                              input logic [NC-1:0] rest, input logic [NC-1:0] last);
    if (|low) begin
      first_of = next_turn(low, last);
    end else if (|heavy_pool) begin
      first_of = next_turn(heavy_pool, last);
    end else begin
      first_of = next_turn(rest, last);
    end
  endfunction

endpackage
