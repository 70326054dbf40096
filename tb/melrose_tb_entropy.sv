`timescale 1ns/1ps

module melrose_tb_entropy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ent_ready,
  output logic        ent_valid,
  output logic [31:0] ent_data
);

  // SETTINGS FROM THE TEST SEQUENCE
  bit          supply = 1;          // valid may rise
  int          max_gap = 3;         // idle cycles after each word
  bit [2:0]    zero_boot = 0;       // generators seeded with zero words, bit 0 for generator 0
  bit          stuck_zero = 0;      // every word zero, as from a link stuck low
  bit          zero_reseed = 0;     // first reseed gives generator 0 zero words
  bit          restart_count = 0;   // words count again from zero (test_mode change)
  int          word_limit = -1;     // words offered after a core reset, -1 for no limit
  bit          match_generator_1 = 0; // first reseed gives generator 1 its own state, stepped by match_offset more
  int          match_offset = 0;
  bit          offer_in_reset = 0;  // ent_valid high with random words while rst_n is low

  // OBSERVED
  int          words = 0;           // words taken since the last core reset
  logic [2:0][127:0] boot_seed = '0;  // each generator's four boot words, word 0 in bits 31:0
  longint      boot_seed_cycle [3] = '{0, 0, 0};  // cycle of each generator's fourth boot word
  logic [127:0] match_state = 0;
  longint      last_word_cycle = 0;
  longint      cycle = 0;

  int          gap = 0;
  bit          taken = 0;
  bit          reset_offer = 0;
  logic [31:0] random_state = 32'h2545_F491;

  initial begin
    ent_valid = 0;
    ent_data = 0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void set_seed(int seed);
    random_state = 32'h6C07_8965 ^ (seed * 32'h0003_0001);
    if (random_state == 0) random_state = 1;
  endfunction

  // One Xorshift128 step. Word j of a generator's seed is state word j, with x in word 0 and w in word 3.
  function automatic logic [127:0] xorshift(logic [127:0] state);
    logic [31:0] t;
    logic [31:0] w;
    t = state[31:0] ^ (state[31:0] << 11);
    w = state[127:96];
    return {w ^ (w >> 19) ^ t ^ (t >> 8), state[127:32]};
  endfunction

  // Generator 0 takes words 0 to 3 at boot and words 12 to 15 at the first reseed, generator 1 words 4 to 7 and 16 to
  // 19. Words 16 to 19 are taken in four cycles in a row once offered, so generator 1's state when its fourth word
  // is taken is its boot seed stepped once per cycle since its own fourth boot word.
  function automatic logic [31:0] word_for(int index);
    if (stuck_zero) return 32'h0;
    if (index < 12 && zero_boot[index / 4]) return 32'h0;
    if (zero_reseed && index >= 12 && index < 16) return 32'h0;
    if (match_generator_1 && index == 16) begin
      match_state = boot_seed[1];
      for (longint step = 0; step < cycle + 3 - boot_seed_cycle[1] + match_offset; step++)
        match_state = xorshift(match_state);
    end
    if (match_generator_1 && index >= 16 && index < 20) return match_state[32 * (index - 16) +: 32];
    return next_random();
  endfunction

  // A word is taken at the rising edge after a falling edge that sees ent_valid and ent_ready both high.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n || restart_count) begin
      words = 0;
      restart_count = 0;
      taken = 0;
      gap = 0;
      ent_valid = offer_in_reset && !rst_n;
      reset_offer = ent_valid;
      ent_data = next_random();
    end else begin
      if (taken || reset_offer) ent_valid = 0;
      reset_offer = 0;
      taken = 0;
      if (!ent_valid) begin
        if (gap > 0) begin
          gap--;
          ent_data = next_random();
        end else if (supply && (word_limit < 0 || words < word_limit)) begin
          ent_valid = 1;
          ent_data = word_for(words);
        end else
          ent_data = next_random();
      end
      if (ent_valid && ent_ready) begin
        if (words < 12) boot_seed[words / 4][32 * (words % 4) +: 32] = ent_data;
        if (words < 12 && words % 4 == 3) boot_seed_cycle[words / 4] = cycle;
        words++;
        last_word_cycle = cycle;
        gap = (max_gap > 0) ? int'(next_random() % (max_gap + 1)) : 0;
        taken = 1;
      end
    end
  end

endmodule
