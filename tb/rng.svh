// Seeded generator, independent of $urandom so that a run repeats exactly
class Rng;
  longint unsigned state;

  function new(longint unsigned seed);
    state = seed ^ 64'h6A09_E667_F3BC_C908;
  endfunction

  static function longint unsigned mix(longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function longint unsigned next();
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix(state);
  endfunction

  function int unsigned below(int unsigned n);
    if (n == 0) return 0;
    return int'(next() % longint'(n));
  endfunction

  function int range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(below(hi - lo + 1));
  endfunction

  // per mille
  function bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function logic [511:0] wide();
    logic [511:0] v;
    for (int i = 0; i < 8; i++) v[64*i +: 64] = next();
    return v;
  endfunction
endclass
