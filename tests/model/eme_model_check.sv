// Self-check of the reference model: hazards, convergence and degenerate streams
module eme_model_check;

  import eme_pkg::*;
  import eme_model_pkg::*;

  localparam int WELL = 37;
  localparam int SPACING = 11;
  localparam int BASELINE = 0;
  localparam int DYE = 1;
  localparam int CONVERGE_SAMPLES = 50000;
  localparam int WINDOW_START = 10000;
  localparam int BEFORE_SAMPLES = 5000;
  localparam int ABSENCE_SAMPLES = 5000;
  localparam int RETURN_SAMPLES = 10000;
  localparam int RECOVERY_WINDOW = 5000;

  // stated recovery of the dye weight, in samples of the well
  localparam int RECOVERY_SAMPLES = 656;
  localparam real RECOVERY_BOUND = 0.21;

  // report fields
  localparam int WEIGHT = 0;
  localparam int MEAN0 = 1;
  localparam int MEAN1 = 2;
  localparam int VARIANCE0 = 3;
  localparam int VARIANCE1 = 4;
  localparam int COVARIANCE = 5;
  localparam int FIELDS = 6;

  string field_name [FIELDS] = '{"w", "m0", "m1", "v0", "v1", "c"};
  string state_name [2] = '{"baseline", "dye"};

  // true emission of the two states
  real true_mean0 [2] = '{200.0, 1200.0};
  real true_mean1 [2] = '{150.0, 900.0};
  real true_var0 [2] = '{36.0, 400.0};
  real true_var1 [2] = '{25.0, 300.0};
  real true_cov [2] = '{6.0, 100.0};
  real true_weight [2] = '{0.6, 0.4};

  eme_model model;
  int cycle;
  longint unsigned random_state;
  int failures;
  int offset0;

  real window_sum [2][FIELDS];
  real window_square [2][FIELDS];
  int window_count;
  int misclassified;
  int resp_sum_low;
  int resp_sum_high;
  bit chain_dither;

  // absence and return of the dye
  model_record_t dye_present;
  model_record_t dye_absent;
  int returning_winner;
  real weight_before;
  real weight_after [RETURN_SAMPLES];

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // stream generator, xorshift64*
  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic int to_count(real value);
    int count = int'($floor(value + 0.5));
    return count < 0 ? 0 : count > 16383 ? 16383 : count;
  endfunction

  // Box-Muller pair, then the Cholesky factor of the state's covariance
  function automatic void draw(input int s, output int x0, output int x1);
    real radius, angle, z0, z1, l00, l10, l11;

    radius = $sqrt(-2.0 * $ln(uniform()));
    angle = 2.0 * 3.141592653589793 * uniform();
    z0 = radius * $cos(angle);
    z1 = radius * $sin(angle);
    l00 = $sqrt(true_var0[s]);
    l10 = true_cov[s] / l00;
    l11 = $sqrt(true_var1[s] - l10 * l10);
    x0 = to_count(true_mean0[s] + l00 * z0 + offset0);
    x1 = to_count(true_mean1[s] + l10 * z0 + l11 * z1);
  endfunction

  function automatic int pick_state();
    return uniform() < true_weight[BASELINE] ? BASELINE : DYE;
  endfunction

  // initial records
  function automatic bit [63:0] make_record(real m0, real m1, real v0, real v1, real c, int w);
    model_record_t record;

    record.m0 = int'(4.0 * m0);
    record.m1 = int'(4.0 * m1);
    record.v0 = int'(v0);
    record.v1 = int'(v1);
    record.c = int'(c);
    record.w = w;
    return encode_record(record, 24'h80_8080);
  endfunction

  // means 20% off, variances doubled, equal weights, unused states far away
  function automatic bit [STATES-1:0][63:0] initial_records();
    bit [STATES-1:0][63:0] records;

    records[BASELINE] = make_record(1.2 * true_mean0[BASELINE], 1.2 * true_mean1[BASELINE],
                                    2.0 * true_var0[BASELINE], 2.0 * true_var1[BASELINE],
                                    2.0 * true_cov[BASELINE], 61);
    records[DYE] = make_record(0.8 * true_mean0[DYE], 0.8 * true_mean1[DYE], 2.0 * true_var0[DYE],
                               2.0 * true_var1[DYE], 2.0 * true_cov[DYE], 61);
    records[2] = make_record(8000.0, 8000.0, 100.0, 100.0, 0.0, 2);
    records[3] = make_record(12000.0, 2000.0, 100.0, 100.0, 0.0, 2);
    records[4] = make_record(2000.0, 12000.0, 100.0, 100.0, 0.0, 2);
    return records;
  endfunction

  function automatic void start_run(int k, longint unsigned seed);
    bit [WELLS-1:0] enables;
    eme_model previous = model;

    model = new();
    // Wells of the seed runs share the dither generators as interleaved wells
    // would, so each run takes them where the previous one left them.
    if (chain_dither && previous != null)
      for (int s = 0; s < STATES; s++) begin
        model.update_lfsr[s] = previous.update_lfsr[s];
        model.encoder_lfsr[s] = previous.encoder_lfsr[s];
      end
    cycle = 0;
    random_state = seed;
    enables = '0;
    enables[WELL] = 1;
    model.apply_config(enables, k, initial_records());
    model.set_configured(1);
    resp_sum_low = 1000;
    resp_sum_high = 0;
  endfunction

  // one sample of the well, then idle cycles up to the next one
  function automatic void feed(input int x0, input int x1, input bit restart,
                               output model_result_t result);
    model_result_t idle_result;
    bit expected;
    int sum;

    model.sample(cycle, 1'b1, WELL, x0, x1, restart, expected, result);
    cycle++;
    for (int n = 1; n < SPACING; n++) begin
      model.sample(cycle, 1'b0, 0, 0, 0, 1'b0, expected, idle_result);
      while (model.pop_result(cycle, idle_result))
        ;
      cycle++;
    end

    sum = 0;
    for (int s = 0; s < STATES; s++)
      sum += int'(result.resp[8*s +: 8]);
    resp_sum_low = sum < resp_sum_low ? sum : resp_sum_low;
    resp_sum_high = sum > resp_sum_high ? sum : resp_sum_high;
    if (!result.known)
      fail($sformatf("result at cycle %0d depends on an undefined record", result.cycle));
    if (int'(result.winner) >= STATES)
      fail($sformatf("winner %0d at cycle %0d", result.winner, result.cycle));
  endfunction

  function automatic model_record_t current(int s);
    model_record_t record;
    bit known;

    model.get_record(WELL, s, record, known);
    return record;
  endfunction

  function automatic real field_value(model_record_t record, int index);
    case (index)
      WEIGHT: return record.w / 128.0;
      MEAN0: return record.m0 / 4.0;
      MEAN1: return record.m1 / 4.0;
      VARIANCE0: return real'(record.v0);
      VARIANCE1: return real'(record.v1);
      default: return real'(record.c);
    endcase
  endfunction

  function automatic real true_value(int s, int index);
    case (index)
      WEIGHT: return true_weight[s];
      MEAN0: return true_mean0[s];
      MEAN1: return true_mean1[s];
      VARIANCE0: return true_var0[s];
      VARIANCE1: return true_var1[s];
      default: return true_cov[s];
    endcase
  endfunction

  // bounds

  // Standard deviation of an estimate in the steady state. It moves a = 2^-k
  // towards each of its own samples, so the sampling part is a / (2 - a) of the
  // target's variance. The dithered rounding to the stored step adds up to
  // a |target - value| step (at most step^2 / 4) a sample, summed over 1 / (2a)
  // samples. At k = 8 the rounding part is the larger one.
  function automatic real spread(int s, int index, int k);
    real step = $pow(2.0, -k);
    real target_sd, distance, lsb, sampling, rounding;

    case (index)
      WEIGHT: begin
        target_sd = $sqrt(true_weight[s] * (1.0 - true_weight[s]));
        distance = 2.0 * true_weight[s] * (1.0 - true_weight[s]);
        lsb = 1.0 / 128.0;
      end
      MEAN0, MEAN1: begin
        target_sd = $sqrt(index == MEAN0 ? true_var0[s] : true_var1[s]);
        distance = 0.8 * target_sd;
        lsb = 0.25;
      end
      VARIANCE0, VARIANCE1: begin
        target_sd = $sqrt(2.0) * (index == VARIANCE0 ? true_var0[s] : true_var1[s]);
        distance = 0.97 * target_sd / $sqrt(2.0);
        lsb = target_sd / $sqrt(2.0) / 16.0;
      end
      default: begin
        target_sd = $sqrt(true_var0[s] * true_var1[s] + true_cov[s] * true_cov[s]);
        distance = 0.8 * target_sd;
        lsb = true_cov[s] > 16.0 ? true_cov[s] / 16.0 : 1.0;
      end
    endcase
    sampling = step / (2.0 - step) * target_sd * target_sd;
    rounding = step * distance * lsb;
    rounding = rounding < lsb * lsb / 4.0 ? rounding : lsb * lsb / 4.0;
    return $sqrt(sampling + rounding / (2.0 * step));
  endfunction

  // Averaging n own samples of a first-order lag cuts the spread by
  // sqrt((2 - a) / (a n)).
  function automatic real window_factor(int s, int index, int k);
    real step = $pow(2.0, -k);
    real own = window_count * (index == WEIGHT ? 1.0 : true_weight[s]);
    real factor = $sqrt((2.0 - step) / (step * own));

    return factor > 1.0 ? 1.0 : factor;
  endfunction

  // Stated error of the estimates averaged over the last 40,000 samples, by k
  // (4, 6, 8) and state: weight, means in counts, variances in percent and
  // cross term in counts squared. Each is the mean error plus four standard
  // deviations over 80 wells, the larger of wells 0 to 79 and 80 to 159 of
  // "run.sh seeds", rounded up.
  real stated [3][2][4] = '{
    '{'{0.014, 0.18, 8.2, 1.2}, '{0.012, 0.66, 8.1, 15.0}},
    '{'{0.014, 0.30, 7.4, 1.1}, '{0.013, 0.71, 7.8, 14.0}},
    '{'{0.030, 0.63, 11.0, 2.4}, '{0.021, 1.2, 14.0, 18.0}}};

  function automatic int field_group(int index);
    case (index)
      WEIGHT: return 0;
      MEAN0, MEAN1: return 1;
      VARIANCE0, VARIANCE1: return 2;
      default: return 3;
    endcase
  endfunction

  // units of the stated error: variances in percent of the known value
  function automatic real unit_scale(int s, int index);
    return field_group(index) == 2 ? true_value(s, index) / 100.0 : 1.0;
  endfunction

  function automatic real stated_bound(int s, int index, int k);
    return stated[(k - 4) / 2][s][field_group(index)] * unit_scale(s, index);
  endfunction

  // statistics
  function automatic void clear_window();
    for (int s = 0; s < 2; s++)
      for (int index = 0; index < FIELDS; index++) begin
        window_sum[s][index] = 0.0;
        window_square[s][index] = 0.0;
      end
    window_count = 0;
    misclassified = 0;
  endfunction

  function automatic void accumulate();
    real value;

    for (int s = 0; s < 2; s++)
      for (int index = 0; index < FIELDS; index++) begin
        value = field_value(current(s), index);
        window_sum[s][index] += value;
        window_square[s][index] += value * value;
      end
    window_count++;
  endfunction

  function automatic void report_fields(string title, int k);
    real known, final_value, final_error, final_bound, average, average_error, average_bound;
    real measured, theory;

    $display("");
    $display("%s, k = %0d: estimates after the run and averaged over the last %0d samples",
             title, k, window_count);
    $display("%8s %6s %8s %9s %8s %8s %9s %8s %8s %8s %8s", "state", "field", "known", "final",
             "error", "bound", "average", "error", "bound", "sd", "theory");
    for (int s = 0; s < 2; s++)
      for (int index = 0; index < FIELDS; index++) begin
        known = true_value(s, index);
        final_value = field_value(current(s), index);
        average = window_sum[s][index] / window_count;
        measured = window_square[s][index] / window_count - average * average;
        measured = measured > 0.0 ? $sqrt(measured) : 0.0;
        theory = spread(s, index, k);
        final_error = final_value - known;
        average_error = average - known;
        final_bound = 4.0 * theory + stated_bound(s, index, k);
        average_bound = stated_bound(s, index, k);
        // the recovery's shorter window scatters more than the stated one
        if (window_count < CONVERGE_SAMPLES - WINDOW_START)
          average_bound += 4.0 * theory * window_factor(s, index, k);
        $display("%8s %6s %8.3f %9.3f %8.3f %8.3f %9.3f %8.3f %8.3f %8.3f %8.3f",
                 state_name[s], field_name[index], known, final_value, final_error, final_bound,
                 average, average_error, average_bound, measured, theory);
        if ((final_error < 0 ? -final_error : final_error) > final_bound)
          fail($sformatf("%s k = %0d %s %s final %.3f misses %.3f by more than %.3f", title, k,
                         state_name[s], field_name[index], final_value, known, final_bound));
        if ((average_error < 0 ? -average_error : average_error) > average_bound)
          fail($sformatf("%s k = %0d %s %s average %.3f misses %.3f by more than %.3f", title, k,
                         state_name[s], field_name[index], average, known, average_bound));
      end
    $display("misclassified %0d of %0d, responsibility sums %0d to %0d, clamps %0d",
             misclassified, window_count, resp_sum_low, resp_sum_high, model.clamps);
    if (misclassified > 0)
      fail($sformatf("%s k = %0d: %0d samples given to the wrong state", title, k, misclassified));
    check_resp_sums(title, k);
  endfunction

  // Five rounded shares of 255, with the reciprocal table entry up to 32/4096
  // below the true sum, land between 253 and 259.
  function automatic void check_resp_sums(string title, int k);
    if (resp_sum_low < 253 || resp_sum_high > 259)
      fail($sformatf("%s k = %0d: responsibility sums %0d to %0d", title, k, resp_sum_low,
                     resp_sum_high));
  endfunction

  function automatic void check_limits(string title, int s);
    model_record_t record = current(s);

    if (record.m0 < 0 || record.m0 > 65535 || record.m1 < 0 || record.m1 > 65535 ||
        record.v0 < VAR_MIN || record.v0 > VAR_MAX || record.v1 < VAR_MIN || record.v1 > VAR_MAX ||
        record.c < -VAR_MAX || record.c > VAR_MAX || record.w < WEIGHT_MIN || record.w > WEIGHT_MAX)
      fail($sformatf("%s: state %0d record out of limits at cycle %0d", title, s, cycle));
  endfunction

  function automatic void show_record(string label, model_record_t record);
    $display("  %s: m0 %0.2f, m1 %0.2f, v0 %0d, v1 %0d, c %0d, w %0d/128", label,
             record.m0 / 4.0, record.m1 / 4.0, record.v0, record.v1, record.c, record.w);
  endfunction

  // runs

  function automatic void stream_convergence(int k, longint unsigned seed);
    model_result_t result;
    int s, x0, x1;

    start_run(k, seed);
    clear_window();
    for (int n = 0; n < CONVERGE_SAMPLES; n++) begin
      s = pick_state();
      draw(s, x0, x1);
      feed(x0, x1, n == 0, result);
      if (n >= WINDOW_START) begin
        if (int'(result.winner) != s)
          misclassified++;
        accumulate();
      end
    end
  endfunction

  function automatic void run_convergence(int k);
    stream_convergence(k, 64'h0123_4567_89AB_CDEF ^ longint'(k));
    report_fields("convergence", k);
    if (range_faults > 0)
      fail($sformatf("convergence k = %0d: %0d range faults", k, range_faults));
  endfunction

  // The dye is absent for 5,000 samples, so its weight must sink to the floor
  // and the rest of its record must stay exactly as it was.
  function automatic void stream_absence(int k, longint unsigned seed);
    model_result_t result;
    int s, x0, x1;

    start_run(k, seed);
    weight_before = 0.0;
    for (int n = 0; n < 10000; n++) begin
      s = pick_state();
      draw(s, x0, x1);
      feed(x0, x1, n == 0, result);
      if (n >= 10000 - BEFORE_SAMPLES)
        weight_before += current(DYE).w / 128.0;
    end
    weight_before /= BEFORE_SAMPLES;

    // The last sample before may leave a wide record not yet encoded, so the
    // dye's record is taken after the first absent sample has read the macros.
    for (int n = 0; n < ABSENCE_SAMPLES; n++) begin
      draw(BASELINE, x0, x1);
      feed(x0, x1, 1'b0, result);
      if (n == 0)
        dye_present = current(DYE);
    end
    dye_absent = current(DYE);

    clear_window();
    for (int n = 0; n < RETURN_SAMPLES; n++) begin
      s = n == 0 ? DYE : pick_state();
      draw(s, x0, x1);
      feed(x0, x1, 1'b0, result);
      if (n == 0)
        returning_winner = int'(result.winner);
      weight_after[n] = current(DYE).w / 128.0;
      if (n >= RETURN_SAMPLES - RECOVERY_WINDOW) begin
        if (int'(result.winner) != s)
          misclassified++;
        accumulate();
      end
    end
  endfunction

  function automatic bit absence_drifted();
    return dye_absent.m0 != dye_present.m0 || dye_absent.m1 != dye_present.m1 ||
           dye_absent.v0 != dye_present.v0 || dye_absent.v1 != dye_present.v1 ||
           dye_absent.c != dye_present.c;
  endfunction

  function automatic void run_absence(int k);
    real error;

    stream_absence(k, 64'hFEDC_BA98_7654_3210 ^ longint'(k));
    $display("");
    $display("absence, k = %0d: dye absent for %0d samples", k, ABSENCE_SAMPLES);
    show_record("dye before", dye_present);
    show_record("dye after absence", dye_absent);
    if (dye_absent.w != WEIGHT_MIN)
      fail($sformatf("absence k = %0d: dye weight %0d, not the floor", k, dye_absent.w));
    if (absence_drifted())
      fail($sformatf("absence k = %0d: dye record drifted while absent", k));
    if (returning_winner != DYE)
      fail($sformatf("absence k = %0d: returning dye sample lost to state %0d", k,
                     returning_winner));

    error = weight_after[RECOVERY_SAMPLES - 1] - weight_before;
    $display("dye weight %.3f after %0d samples of the well, %.3f from its average %.3f before",
             weight_after[RECOVERY_SAMPLES - 1], RECOVERY_SAMPLES, error, weight_before);
    if ((error < 0 ? -error : error) > RECOVERY_BOUND)
      fail($sformatf("absence k = %0d: dye weight %.3f from its average after %0d samples", k,
                     error, RECOVERY_SAMPLES));
    report_fields("recovery", k);
  endfunction

  // Channel 0 dark on every sample, then both channels equal after a restart.
  // The floors must hold the dark channel and the clamp must catch the
  // correlation of one. A state whose channel 0 mean is far from 0 when the
  // channel goes dark can be left behind for good, so we only report the
  // classification of the dark phase.
  function automatic void run_dark(int k);
    model_result_t result;
    bit [2:0] certain, possible;
    int s, x0, x1, ignore, dark_clamps, wrong;

    start_run(k, 64'h0DA2_C0DE_0000_0000 ^ longint'(k));
    wrong = 0;
    for (int n = 0; n < 5000; n++) begin
      s = pick_state();
      draw(s, ignore, x1);
      feed(0, x1, n == 0, result);
      if (n >= 1000 && int'(result.winner) != s)
        wrong++;
      for (int state = 0; state < STATES; state++)
        check_limits("dark", state);
    end
    dark_clamps = model.clamps;

    $display("");
    $display("dark channel 0, k = %0d: %0d clamps, %0d misclassified after 1000 samples", k,
             dark_clamps, wrong);
    show_record("baseline", current(BASELINE));
    show_record("dye", current(DYE));

    wrong = 0;
    for (int n = 0; n < 5000; n++) begin
      s = pick_state();
      draw(s, x0, ignore);
      feed(x0, x0, n == 0, result);
      if (n >= 1000 && int'(result.winner) != s)
        wrong++;
      for (int state = 0; state < STATES; state++)
        check_limits("equal channels", state);
    end
    model.get_status(certain, possible);

    $display("equal channels, k = %0d: %0d clamps, %0d misclassified after 1000 samples", k,
             model.clamps - dark_clamps, wrong);
    show_record("baseline", current(BASELINE));
    show_record("dye", current(DYE));
    if (wrong > 0)
      fail($sformatf("equal channels k = %0d: %0d samples given to the wrong state", k, wrong));
    if (model.clamps == dark_clamps || !certain[2])
      fail($sformatf("equal channels k = %0d: the determinant clamp never acted", k));
    check_resp_sums("dark and equal channels", k);
    if (range_faults > 0)
      fail($sformatf("dark k = %0d: %0d range faults", k, range_faults));
  endfunction

  // seed runs

  // average [0] and snapshot [1] errors over wells, in the units of the stated error
  real seed_sum [2][2][FIELDS];
  real seed_square [2][2][FIELDS];
  real seed_largest [2][2][FIELDS];
  int seed_outside [2][FIELDS];
  real seed_window_sd [2][FIELDS];
  int seed_misclassified;
  int first_well;

  real recovery_sum [RETURN_SAMPLES];
  real recovery_square [RETURN_SAMPLES];
  real recovery_lowest [RETURN_SAMPLES];

  // splitmix64 of the well and k, so the wells' streams are unrelated
  function automatic longint unsigned well_seed(int k, int well);
    int index = 64 * well + k + 1;
    longint unsigned z = 64'h9E37_79B9_7F4A_7C15 * longint'(index);

    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real seed_mean(int kind, int s, int index, int wells);
    return seed_sum[kind][s][index] / wells;
  endfunction

  function automatic real seed_sd(int kind, int s, int index, int wells);
    real mean = seed_mean(kind, s, index, wells);
    real variance = (seed_square[kind][s][index] - wells * mean * mean) / (wells - 1);

    return variance > 0.0 ? $sqrt(variance) : 0.0;
  endfunction

  function automatic real seed_bound(int kind, int s, int index, int wells);
    return magnitude(seed_mean(kind, s, index, wells)) + 4.0 * seed_sd(kind, s, index, wells);
  endfunction

  function automatic void seed_add(int kind, int s, int index, real error);
    seed_sum[kind][s][index] += error;
    seed_square[kind][s][index] += error * error;
    if (magnitude(error) > magnitude(seed_largest[kind][s][index]))
      seed_largest[kind][s][index] = error;
  endfunction

  // Predicted settling error. round() floors the low byte C of each mean
  // increment, which the pull of 2^-k r / 256 towards the sample balances
  // C 2^(k - 18) 256/255 counts below the mean. At k = 8 the weight's increment
  // floors its lowest bit, which is the lowest bit of r, so the weight settles
  // at 254/256 of the mean responsibility there and at 255/256 below.
  function automatic real mean_bias(int k);
    real low_byte = k >= 8 ? 127.5 : (256.0 - (1 << (8 - k))) / 2.0;

    return -low_byte * $pow(2.0, k) / 65536.0 / 4.0 * 256.0 / 255.0;
  endfunction

  function automatic real weight_bias(int s, int k);
    return true_weight[s] * ((k >= 8 ? 254.0 : 255.0) / 256.0 - 1.0);
  endfunction

  function automatic void run_seeds(int k, int wells);
    real known, average, average_error, snapshot_error, window_sd, group_bound, bias, bias_sd;
    string groups [4] = '{"weight", "means", "variances", "cross term"};
    string units [4] = '{"", " counts", "%", " counts^2"};

    for (int kind = 0; kind < 2; kind++)
      for (int s = 0; s < 2; s++)
        for (int index = 0; index < FIELDS; index++) begin
          seed_sum[kind][s][index] = 0.0;
          seed_square[kind][s][index] = 0.0;
          seed_largest[kind][s][index] = 0.0;
          seed_outside[s][index] = 0;
          seed_window_sd[s][index] = 0.0;
        end
    seed_misclassified = 0;

    chain_dither = 1;
    for (int well = 0; well < wells; well++) begin
      stream_convergence(k, well_seed(k, first_well + well));
      seed_misclassified += misclassified;
      for (int s = 0; s < 2; s++)
        for (int index = 0; index < FIELDS; index++) begin
          known = true_value(s, index);
          average = window_sum[s][index] / window_count;
          average_error = (average - known) / unit_scale(s, index);
          snapshot_error = (field_value(current(s), index) - known) / unit_scale(s, index);
          seed_add(0, s, index, average_error);
          seed_add(1, s, index, snapshot_error);
          window_sd = window_square[s][index] / window_count - average * average;
          seed_window_sd[s][index] += $sqrt(window_sd > 0.0 ? window_sd : 0.0) /
                                      unit_scale(s, index) / wells;
          if (magnitude(average_error) > stated_bound(s, index, k) / unit_scale(s, index))
            seed_outside[s][index]++;
        end
      if (range_faults > 0)
        fail($sformatf("seeds k = %0d well %0d: %0d range faults", k, well, range_faults));
    end

    $display("");
    $display("seeds, k = %0d: %0d wells, averages over the last %0d of %0d samples and snapshots",
             k, wells, CONVERGE_SAMPLES - WINDOW_START, CONVERGE_SAMPLES);
    $display("errors in counts, percent of the known variance and counts squared");
    $display("%8s %6s | %8s %8s %8s %8s %8s %4s | %8s %8s %8s %8s", "state", "field", "mean",
             "sd", "largest", "mean+4sd", "stated", "out", "snapshot", "sd", "in run", "spread");
    for (int s = 0; s < 2; s++)
      for (int index = 0; index < FIELDS; index++)
        $display("%8s %6s | %8.4f %8.4f %8.4f %8.4f %8.4f %4d | %8.4f %8.4f %8.4f %8.4f",
                 state_name[s], field_name[index], seed_mean(0, s, index, wells),
                 seed_sd(0, s, index, wells), seed_largest[0][s][index],
                 seed_bound(0, s, index, wells), stated_bound(s, index, k) / unit_scale(s, index),
                 seed_outside[s][index], seed_mean(1, s, index, wells),
                 seed_sd(1, s, index, wells), seed_window_sd[s][index],
                 spread(s, index, k) / unit_scale(s, index));

    for (int s = 0; s < 2; s++) begin
      string line = $sformatf("k = %0d %s, mean + 4 sd:", k, state_name[s]);

      for (int group = 0; group < 4; group++) begin
        group_bound = 0.0;
        for (int index = 0; index < FIELDS; index++)
          if (field_group(index) == group && seed_bound(0, s, index, wells) > group_bound)
            group_bound = seed_bound(0, s, index, wells);
        line = {line, $sformatf(" %s %.4f%s", groups[group], group_bound, units[group])};
      end
      $display("%s", line);
    end

    for (int s = 0; s < 2; s++) begin
      bias = (seed_mean(0, s, MEAN0, wells) + seed_mean(0, s, MEAN1, wells)) / 2.0;
      bias_sd = $sqrt(seed_sd(0, s, MEAN0, wells) * seed_sd(0, s, MEAN0, wells) +
                      seed_sd(0, s, MEAN1, wells) * seed_sd(0, s, MEAN1, wells)) / 2.0 /
                $sqrt(real'(wells));
      $display("k = %0d %s: means %.3f (%.3f) counts, floor predicts %.3f", k, state_name[s],
               bias, bias_sd, mean_bias(k));
      $display("k = %0d %s: weight %.4f (%.4f), fixed point predicts %.4f", k, state_name[s],
               seed_mean(0, s, WEIGHT, wells), seed_sd(0, s, WEIGHT, wells) / $sqrt(real'(wells)),
               weight_bias(s, k));
    end
    $display("misclassified %0d of %0d", seed_misclassified,
             wells * (CONVERGE_SAMPLES - WINDOW_START));

    for (int s = 0; s < 2; s++)
      for (int index = 0; index < FIELDS; index++)
        if (seed_outside[s][index] > 0)
          fail($sformatf("seeds k = %0d %s %s: %0d wells outside the stated error", k,
                         state_name[s], field_name[index], seed_outside[s][index]));
    if (seed_misclassified > 0)
      fail($sformatf("seeds k = %0d: %0d samples given to the wrong state", k,
                     seed_misclassified));
  endfunction

  function automatic real recovery_mean(int n, int wells);
    return recovery_sum[n] / wells;
  endfunction

  function automatic real recovery_bound(int n, int wells);
    real mean = recovery_mean(n, wells);
    real variance = (recovery_square[n] - wells * mean * mean) / (wells - 1);

    return magnitude(mean) + 4.0 * (variance > 0.0 ? $sqrt(variance) : 0.0);
  endfunction

  // first number of well samples from which a figure stays within the limit
  function automatic string settled(real limit, bit bound, int wells);
    int first = -1;

    for (int n = RETURN_SAMPLES - 1; n >= 0; n--) begin
      if ((bound ? recovery_bound(n, wells) : magnitude(recovery_mean(n, wells))) > limit)
        break;
      first = n + 1;
    end
    return first < 0 ? "never" : $sformatf("N = %0d", first);
  endfunction

  function automatic void run_absence_seeds(int k, int wells);
    int checkpoints [10] = '{1, 256, 512, 656, 800, 1000, 1500, 2000, 5000, 10000};
    int drifted, not_floor, lost, missed, n;
    real error, mean, sd;

    for (int index = 0; index < RETURN_SAMPLES; index++) begin
      recovery_sum[index] = 0.0;
      recovery_square[index] = 0.0;
      recovery_lowest[index] = 0.0;
    end
    drifted = 0;
    not_floor = 0;
    lost = 0;
    missed = 0;

    chain_dither = 1;
    for (int well = 0; well < wells; well++) begin
      stream_absence(k, well_seed(k + 16, first_well + well));
      drifted += absence_drifted();
      not_floor += dye_absent.w != WEIGHT_MIN;
      lost += returning_winner != DYE;
      for (int index = 0; index < RETURN_SAMPLES; index++) begin
        error = weight_after[index] - weight_before;
        recovery_sum[index] += error;
        recovery_square[index] += error * error;
        if (error < recovery_lowest[index])
          recovery_lowest[index] = error;
      end
      error = weight_after[RECOVERY_SAMPLES - 1] - weight_before;
      missed += magnitude(error) > RECOVERY_BOUND;
    end

    $display("");
    $display("absence seeds, k = %0d: %0d wells, dye absent for %0d samples", k, wells,
             ABSENCE_SAMPLES);
    $display("dye weight after N samples of the well against its average over the %0d before",
             BEFORE_SAMPLES);
    $display("%8s %8s %8s %8s %8s", "N", "mean", "sd", "lowest", "mean+4sd");
    foreach (checkpoints[index]) begin
      n = checkpoints[index] - 1;
      mean = recovery_mean(n, wells);
      sd = (recovery_bound(n, wells) - magnitude(mean)) / 4.0;
      $display("%8d %8.4f %8.4f %8.4f %8.4f", n + 1, mean, sd, recovery_lowest[n],
               recovery_bound(n, wells));
    end
    $display("mean within 0.05 from %s, mean + 4 sd within 0.05 from %s",
             settled(0.05, 0, wells), settled(0.05, 1, wells));
    $display("mean + 4 sd within 0.10 from %s, 0.15 from %s, 0.20 from %s",
             settled(0.10, 1, wells), settled(0.15, 1, wells), settled(0.20, 1, wells));
    $display("drifted %0d, weight not at the floor %0d, first sample lost %0d", drifted, not_floor,
             lost);
    $display("outside %.2f after %0d samples of the well: %0d", RECOVERY_BOUND, RECOVERY_SAMPLES,
             missed);
    if (drifted + not_floor + lost + missed > 0)
      fail($sformatf("absence seeds k = %0d: %0d drifted, %0d off the floor, %0d lost, %0d missed",
                     k, drifted, not_floor, lost, missed));
  endfunction

  // hazards

  function automatic void idle_until(int target);
    model_result_t idle_result;
    bit expected;

    while (cycle < target) begin
      model.sample(cycle, 1'b0, 0, 0, 0, 1'b0, expected, idle_result);
      while (model.pop_result(cycle, idle_result))
        ;
      cycle++;
    end
  endfunction

  // one sample of the well, returning the records it leaves and their encoding
  function automatic void single(input int x0, input int x1, input bit restart,
                                 output bit expected, output model_result_t result,
                                 output model_record_t wide [STATES],
                                 output bit [63:0] stored [STATES]);
    bit [23:0] encoder [STATES];
    bit known;

    for (int s = 0; s < STATES; s++)
      encoder[s] = model.encoder_lfsr[s];
    model.sample(cycle, 1'b1, WELL, x0, x1, restart, expected, result);
    cycle++;
    for (int s = 0; s < STATES; s++) begin
      model.get_record(WELL, s, wide[s], known);
      stored[s] = encode_record(wide[s], encoder[s]);
    end
  endfunction

  // the next sample recomputed from a given record source
  function automatic void predict(input model_record_t source [STATES], input int x0,
                                  input int x1, input int k, output model_record_t next [STATES],
                                  output int resp [STATES], output int winner);
    model_record_t floored [STATES];
    int d0 [STATES];
    int d1 [STATES];
    int ll [STATES];
    bit drop;

    for (int s = 0; s < STATES; s++) begin
      floored[s] = floor_record(source[s]);
      d0[s] = difference(x0, floored[s].m0);
      d1[s] = difference(x1, floored[s].m1);
      likelihood(floored[s], d0[s], d1[s], ll[s], drop);
    end
    responsibilities(ll, resp, winner);
    for (int s = 0; s < STATES; s++)
      next[s] = update_record(floored[s], d0[s], d1[s], k, resp[s], model.update_lfsr[s]);
  endfunction

  function automatic void compare(string name, bit expected, model_result_t result,
                                  model_record_t next [STATES], int resp [STATES], int winner,
                                  model_record_t wide [STATES]);
    if (!expected || int'(result.winner) != winner)
      fail($sformatf("%s: result missing or winner %0d, not %0d", name, result.winner, winner));
    for (int s = 0; s < STATES; s++) begin
      if (int'(result.resp[8*s +: 8]) != resp[s])
        fail($sformatf("%s: state %0d responsibility %0d, not %0d", name, s,
                       result.resp[8*s +: 8], resp[s]));
      if (wide[s] != next[s])
        fail($sformatf("%s: state %0d record differs from the recomputed one", name, s));
    end
  endfunction

  // A second sample of the well at each distance takes the record the
  // forwarding rules name, with or without its own restart.
  function automatic void check_distance(int distance, bit restart);
    model_result_t result;
    model_record_t prior [STATES];
    model_record_t first [STATES];
    model_record_t source [STATES];
    model_record_t next [STATES];
    model_record_t wide [STATES];
    bit [63:0] prior_stored [STATES];
    bit [63:0] first_stored [STATES];
    bit [63:0] stored [STATES];
    bit [STATES-1:0][63:0] records = initial_records();
    bit [2:0] certain, possible;
    int resp [STATES];
    int winner;
    bit expected;
    string name = $sformatf("distance %0d%s", distance, restart ? " with restart" : "");

    start_run(6, 64'h4A7A_4D00 + longint'(distance));
    single(205, 155, 1'b1, expected, result, prior, prior_stored);
    idle_until(20);
    single(990, 750, 1'b0, expected, result, first, first_stored);
    idle_until(20 + distance);

    for (int s = 0; s < STATES; s++)
      if (restart)
        source[s] = decode_record(records[s]);
      else if (distance >= 11)
        source[s] = decode_record(first_stored[s]);
      else if (distance >= 8)
        source[s] = first[s];
      else
        source[s] = decode_record(prior_stored[s]);
    predict(source, 212, 158, 6, next, resp, winner);
    single(212, 158, restart, expected, result, wide, stored);
    compare(name, expected, result, next, resp, winner, wide);

    // a restart sets no illegal-repeat bit at any distance
    model.get_status(certain, possible);
    if (certain[1] != (distance < 8 && !restart) || possible[1] != (distance < 8 && !restart))
      fail($sformatf("%s: illegal-repeat bit %0d", name, certain[1]));
  endfunction

  function automatic void run_hazards();
    model_result_t result;
    model_record_t prior [STATES];
    model_record_t older [STATES];
    model_record_t younger [STATES];
    model_record_t next [STATES];
    model_record_t wide [STATES];
    bit [63:0] prior_stored [STATES];
    bit [63:0] stored [STATES];
    bit [63:0] word;
    int resp [STATES];
    int winner, checked;
    bit expected, known;

    checked = failures;
    for (int distance = 1; distance <= 14; distance++) begin
      check_distance(distance, 1'b0);
      check_distance(distance, 1'b1);
    end

    // the youngest of two matches wins
    start_run(6, 64'h4A7A_4D01);
    single(205, 155, 1'b1, expected, result, prior, prior_stored);
    idle_until(20);
    single(990, 750, 1'b0, expected, result, older, stored);
    idle_until(22);
    single(230, 170, 1'b0, expected, result, younger, stored);
    idle_until(30);
    predict(younger, 212, 158, 6, next, resp, winner);
    single(212, 158, 1'b0, expected, result, wide, stored);
    compare("matches at 8 and 10", expected, result, next, resp, winner, wide);

    // a disabled well updates its record and sends a no-call result
    start_run(6, 64'h4A7A_4D02);
    single(205, 155, 1'b1, expected, result, prior, prior_stored);
    idle_until(20);
    model.apply_config('0, 6, initial_records());
    for (int s = 0; s < STATES; s++)
      prior[s] = decode_record(prior_stored[s]);
    predict(prior, 212, 158, 6, next, resp, winner);
    single(212, 158, 1'b0, expected, result, wide, stored);
    compare("disabled well", expected, result, next, resp, 7, wide);

    // a sample while not configured leaves no trace
    start_run(6, 64'h4A7A_4D03);
    single(205, 155, 1'b1, expected, result, prior, prior_stored);
    idle_until(20);
    model.set_configured(0);
    single(212, 158, 1'b0, expected, result, wide, stored);
    if (expected || model.accepted != 1)
      fail("not configured: sample accepted");
    for (int s = 0; s < STATES; s++)
      if (wide[s] != decode_record(prior_stored[s]))
        fail($sformatf("not configured: state %0d record changed", s));

    // a core reset drops the sample in flight, its result and its write
    start_run(6, 64'h4A7A_4D04);
    single(205, 155, 1'b1, expected, result, prior, prior_stored);
    idle_until(20);
    single(212, 158, 1'b0, expected, result, wide, stored);
    idle_until(26);
    model.reset_core();
    model.get_stored(WELL, 0, word, known);
    if (word != prior_stored[0])
      fail("core reset: write of the sample in flight reached the macro");
    idle_until(40);
    if (model.pop_result(40, result))
      fail("core reset: result of the sample in flight still sent");
    if (model.update_lfsr[0] != update_lfsr_seed(0) || model.encoder_lfsr[0] != encoder_lfsr_seed(0))
      fail("core reset: dither generators not at their seeds");

    // a well never restarted gives results marked unknown
    start_run(6, 64'h4A7A_4D05);
    single(205, 155, 1'b0, expected, result, wide, stored);
    if (result.known)
      fail("undefined record: result marked known");

    $display("");
    $display("hazards: distances 1 to 14 with and without restart, two matches, disabled well (state 7),");
    $display("not configured, core reset in flight, undefined record: %0d failures",
             failures - checked);
  endfunction

  // shared package limits, table end points and code examples
  function automatic void check_constants();
    eme_model table_owner = new();

    if (VAR_MIN != 4 || VAR_MAX != 507904 || WEIGHT_MIN != 2 || WEIGHT_MAX != 127 || K_MIN != 1 ||
        K_MAX != 10 || STATES != 5 || WELLS != 1024)
      fail("eme_pkg limits differ from the specification");
    if (logd_table[0] != 0 || logd_table[127] != 4073 || rq_table[0] != 739 ||
        rq_table[127] != 371 || lw_table[2] != -24576 || lw_table[127] != -46 ||
        expt_table[0] != 4096 || expt_table[31] != 2093 || rr_table[0] != 8160 ||
        rr_table[127] != 4096)
      fail("table end points differ from the specification");
    if (decode_code(8'h39) != 100 || decode_code(8'h6F) != 992 || decode_code(8'h70) != 1024 ||
        decode_code(8'hFF) != VAR_MAX)
      fail("float code examples differ from the specification");
    if (table_owner.step != 1)
      fail("core reset step is not 1");
  endfunction

  initial begin
    int wells, k;

    failures = 0;
    offset0 = 0;
    if ($value$plusargs("offset0=%d", offset0))
      $display("channel 0 offset by %0d counts against the known values", offset0);

    // +seeds=N [+first=W] [+k=K | +absence] gives the statistics over N wells instead
    if ($value$plusargs("seeds=%d", wells)) begin
      if (!$value$plusargs("first=%d", first_well))
        first_well = 0;
      if ($test$plusargs("absence"))
        run_absence_seeds(8, wells);
      else if ($value$plusargs("k=%d", k))
        run_seeds(k, wells);
      else begin
        for (k = 4; k <= 8; k += 2)
          run_seeds(k, wells);
        run_absence_seeds(8, wells);
      end
    end else begin
      check_constants();
      run_hazards();
      run_convergence(4);
      run_convergence(6);
      run_convergence(8);
      run_absence(8);
      run_dark(1);
      run_dark(4);
      run_dark(10);
    end

    $display("");
    if (failures > 0)
      $error("model check: %0d failures", failures);
    else
      $display("model check: PASS");
    $finish;
  end

endmodule
