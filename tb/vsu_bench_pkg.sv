// ----------------------------------------------------------------------------
// vsu_bench_pkg.sv: testbench random source and store builders
// ----------------------------------------------------------------------------
package vsu_bench_pkg;

  import vsu_model_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================
  // The bench keeps its own generator so that a seed gives the same stimulus
  // in every simulator.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int w = 0; w < 8; w++) begin
        value[64*w +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Checks of an enclosing bench
  // ==========================================================================
  // A bench that instantiates vsu_tb can register checks here. Each prints
  // its own lines ahead of the verdict and returns a failure message, or an
  // empty string.
  virtual class run_check;
    pure virtual function string finish();
  endclass

  run_check run_checks [$];

  // ==========================================================================
  // Issue items
  // ==========================================================================
  typedef struct {
    store_desc_t desc;
    logic [63:0] mask;
    int          gap;
    int          after_pulses;
    bit          early_write;
  } issue_item_t;

  typedef struct {
    int           number;
    logic [511:0] value;
  } writeback_item_t;

  function automatic issue_item_t make_item(store_desc_t desc, logic [63:0] mask, int gap = 0);
    issue_item_t item;
    item.desc         = desc;
    item.mask         = mask;
    item.gap          = gap;
    item.after_pulses = -1;
    item.early_write  = 1'b0;
    return item;
  endfunction

  function automatic logic [55:0] pack_fields(int f0, int f1 = 0, int f2 = 0, int f3 = 0,
                                              int f4 = 0, int f5 = 0, int f6 = 0, int f7 = 0);
    logic [55:0] fields;
    fields[6:0]   = f0[6:0];
    fields[13:7]  = f1[6:0];
    fields[20:14] = f2[6:0];
    fields[27:21] = f3[6:0];
    fields[34:28] = f4[6:0];
    fields[41:35] = f5[6:0];
    fields[48:42] = f6[6:0];
    fields[55:49] = f7[6:0];
    return fields;
  endfunction

  // Mask with bits at and above vl cleared or filled at random, since the
  // block must ignore them
  function automatic logic [63:0] vl_mask(bench_random random, int vl, logic [63:0] mask);
    logic [63:0] result;
    result = mask;
    if (random.chance(50)) begin
      for (int i = vl; i < 64; i++) begin
        result[i] = random.chance(50);
      end
    end
    return result;
  endfunction

  // Field registers, alternating even and odd, each field a distinct register
  function automatic logic [55:0] alternating_fields(bench_random random, int nf);
    logic [55:0] fields;
    int          used [int];
    fields = '0;
    for (int field = 0; field < 8; field++) begin
      int number;
      do begin
        number = 2 * random.below(64) + (field % 2);
      end while (used.exists(number));
      used[number] = 1;
      if (field < nf) begin
        fields[7*field +: 7] = number[6:0];
      end else begin
        fields[7*field +: 7] = random.below(128);
      end
    end
    return fields;
  endfunction

  function automatic logic [55:0] random_fields(bench_random random);
    logic [55:0] fields;
    for (int field = 0; field < 8; field++) begin
      fields[7*field +: 7] = random.below(128);
    end
    return fields;
  endfunction

  // Random mask with a bias towards the patterns that matter
  function automatic logic [63:0] random_mask(bench_random random);
    case (random.below(8))
      0:       return '1;
      1:       return '1;
      2:       return '0;
      3:       return 64'h5555_5555_5555_5555;
      4:       return 64'h1 << random.below(64);
      5:       return ~(64'h1 << random.below(64));
      default: return random.word();
    endcase
  endfunction

endpackage
