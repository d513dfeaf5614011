package dbp_bench_pkg;

  import dbp_pkg::*;

  typedef logic [VECTOR_BITS-1:0] vector_t;
  typedef logic [PROFILE_BITS-1:0] profile_t;

  localparam int SMOOTH_OFFSET = FILTER_FIELD_BITS;
  localparam int WEIGHT_OFFSET = FILTER_FIELD_BITS + SMOOTH_FIELD_BITS;
  localparam int WINDOW = 3 * POSITIONS;
  localparam int OPEN = 32'h7fff_ffff;

  localparam int STYLE_REALISTIC = 0;
  localparam int STYLE_FULL = 1;
  localparam int STYLE_ZERO = 2;
  localparam int STYLE_RAILS = 3;

  // ties and saturations seen in both requantizations
  typedef struct {
    int filter_tie_positive;
    int filter_tie_negative;
    int filter_saturation_high;
    int filter_saturation_low;
    int rotation_tie_positive;
    int rotation_tie_negative;
    int rotation_saturation_high;
    int rotation_saturation_low;
  } events_t;

  // Class methods stay calls in the simulator's C++, where package functions and tasks are inlined
  // at every call site, so the arithmetic and the scoreboard live in classes.
  class reference;

    static function longint requantize(longint value, int shift);
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    static function int saturate(longint value);
      if (value > 127)
        return 127;
      if (value < -128)
        return -128;
      return int'(value);
    endfunction

    static function bit is_tie(longint value, int shift);
      longint half;
      half = longint'(1) <<< (shift - 1);
      return (value & ((half <<< 1) - 1)) == half;
    endfunction

    static function int requantize_counted(longint value, int shift, bit rotation, inout events_t events);
      longint rounded;
      rounded = requantize(value, shift);
      if (is_tie(value, shift)) begin
        if (rotation && value > 0)
          events.rotation_tie_positive++;
        else if (rotation)
          events.rotation_tie_negative++;
        else if (value > 0)
          events.filter_tie_positive++;
        else
          events.filter_tie_negative++;
      end
      if (rounded > 127) begin
        if (rotation)
          events.rotation_saturation_high++;
        else
          events.filter_saturation_high++;
      end
      if (rounded < -128) begin
        if (rotation)
          events.rotation_saturation_low++;
        else
          events.filter_saturation_low++;
      end
      return saturate(rounded);
    endfunction

    // profile fields
    static function int filter_tap_real(profile_t profile, int k);
      return int'($signed(profile[12*k +: FILTER_TAP_BITS]));
    endfunction

    static function int filter_tap_imaginary(profile_t profile, int k);
      return int'($signed(profile[12*k + FILTER_TAP_BITS +: FILTER_TAP_BITS]));
    endfunction

    static function int smooth_tap(profile_t profile, int m);
      return int'(profile[SMOOTH_OFFSET + SMOOTH_TAP_BITS*m +: SMOOTH_TAP_BITS]);
    endfunction

    static function int weight(profile_t profile);
      return int'($signed(profile[WEIGHT_OFFSET +: WEIGHT_BITS]));
    endfunction

    static function profile_t make_profile(int taps_real[4], int taps_imaginary[4], int smooth[3], int weight_value);
      profile_t profile;
      profile = '0;
      for (int k = 0; k < FILTER_TAPS; k++) begin
        profile[12*k +: FILTER_TAP_BITS] = FILTER_TAP_BITS'(taps_real[k]);
        profile[12*k + FILTER_TAP_BITS +: FILTER_TAP_BITS] = FILTER_TAP_BITS'(taps_imaginary[k]);
      end
      for (int m = 0; m < SMOOTH_TAPS; m++)
        profile[SMOOTH_OFFSET + SMOOTH_TAP_BITS*m +: SMOOTH_TAP_BITS] = SMOOTH_TAP_BITS'(smooth[m]);
      profile[WEIGHT_OFFSET +: WEIGHT_BITS] = WEIGHT_BITS'(weight_value);
      return profile;
    endfunction

    // sample fields: polarization 0 is X, component 0 is I
    static function int sample(vector_t vector, int position, int polarization, int component);
      return int'($signed(vector[POSITION_BITS*position + COMPLEX_BITS*polarization + SAMPLE_BITS*component +: SAMPLE_BITS]));
    endfunction

    static function vector_t set_sample(vector_t vector, int position, int polarization, int component, int value);
      vector[POSITION_BITS*position + COMPLEX_BITS*polarization + SAMPLE_BITS*component +: SAMPLE_BITS] = SAMPLE_BITS'(value);
      return vector;
    endfunction

    // dispersion filter of one polarization at one position, folded on its symmetric taps
    static function void filter(profile_t profile, int window_real[7], int window_imaginary[7],
                                output longint sum_real, output longint sum_imaginary);
      longint folded_real;
      longint folded_imaginary;
      sum_real = 0;
      sum_imaginary = 0;
      for (int k = 0; k < FILTER_TAPS; k++) begin
        if (k == 0) begin
          folded_real = window_real[3];
          folded_imaginary = window_imaginary[3];
        end else begin
          folded_real = window_real[3-k] + window_real[3+k];
          folded_imaginary = window_imaginary[3-k] + window_imaginary[3+k];
        end
        sum_real += filter_tap_real(profile, k) * folded_real - filter_tap_imaginary(profile, k) * folded_imaginary;
        sum_imaginary += filter_tap_real(profile, k) * folded_imaginary + filter_tap_imaginary(profile, k) * folded_real;
      end
    endfunction

    static function longint power(int filtered[2][2]);
      longint total;
      total = 0;
      for (int polarization = 0; polarization < POLARIZATIONS; polarization++)
        for (int component = 0; component < 2; component++)
          total += filtered[polarization][component] * filtered[polarization][component];
      return total;
    endfunction

    static function longint smoothing(profile_t profile, longint powers[5]);
      return smooth_tap(profile, 0) * powers[2]
           + smooth_tap(profile, 1) * (powers[1] + powers[3])
           + smooth_tap(profile, 2) * (powers[0] + powers[4]);
    endfunction

    static function longint phase(profile_t profile, longint smoothed);
      return smoothed * weight(profile);
    endfunction

    static function void rotation(longint phase_value, int sample_real, int sample_imaginary,
                                  output longint sum_real, output longint sum_imaginary);
      sum_real = (longint'(sample_real) <<< PHASE_SHIFT) - phase_value * sample_imaginary;
      sum_imaginary = (longint'(sample_imaginary) <<< PHASE_SHIFT) + phase_value * sample_real;
    endfunction

    // result of the middle vector of three consecutive ones, each under its own profile
    static function vector_t result(vector_t vectors[3], profile_t profiles[3], inout events_t events);
      int stream_real[WINDOW][2];
      int stream_imaginary[WINDOW][2];
      int filtered[WINDOW][2][2];
      longint powers[WINDOW];
      int window_real[7];
      int window_imaginary[7];
      longint sum_real;
      longint sum_imaginary;
      longint phase_value;
      longint neighbours[5];
      profile_t profile;
      vector_t out;

      for (int n = 0; n < WINDOW; n++)
        for (int polarization = 0; polarization < POLARIZATIONS; polarization++) begin
          stream_real[n][polarization] = sample(vectors[n / POSITIONS], n % POSITIONS, polarization, 0);
          stream_imaginary[n][polarization] = sample(vectors[n / POSITIONS], n % POSITIONS, polarization, 1);
        end

      // filter and power over the result positions and two beyond each side
      for (int n = POSITIONS - 2; n < 2*POSITIONS + 2; n++) begin
        profile = profiles[n / POSITIONS];
        for (int polarization = 0; polarization < POLARIZATIONS; polarization++) begin
          for (int k = 0; k < 7; k++) begin
            window_real[k] = stream_real[n-3+k][polarization];
            window_imaginary[k] = stream_imaginary[n-3+k][polarization];
          end
          filter(profile, window_real, window_imaginary, sum_real, sum_imaginary);
          if (n / POSITIONS == 1) begin
            filtered[n][polarization][0] = requantize_counted(sum_real, FILTER_SHIFT, 1'b0, events);
            filtered[n][polarization][1] = requantize_counted(sum_imaginary, FILTER_SHIFT, 1'b0, events);
          end else begin
            filtered[n][polarization][0] = saturate(requantize(sum_real, FILTER_SHIFT));
            filtered[n][polarization][1] = saturate(requantize(sum_imaginary, FILTER_SHIFT));
          end
        end
        powers[n] = power(filtered[n]);
      end

      // smoothing, phase and rotation under the middle vector's profile
      out = '0;
      profile = profiles[1];
      for (int n = POSITIONS; n < 2*POSITIONS; n++) begin
        for (int m = 0; m < 5; m++)
          neighbours[m] = powers[n-2+m];
        phase_value = phase(profile, smoothing(profile, neighbours));
        for (int polarization = 0; polarization < POLARIZATIONS; polarization++) begin
          rotation(phase_value, filtered[n][polarization][0], filtered[n][polarization][1], sum_real, sum_imaginary);
          out = set_sample(out, n - POSITIONS, polarization, 0, requantize_counted(sum_real, PHASE_SHIFT, 1'b1, events));
          out = set_sample(out, n - POSITIONS, polarization, 1, requantize_counted(sum_imaginary, PHASE_SHIFT, 1'b1, events));
        end
      end
      return out;
    endfunction

    static function events_t add_events(events_t total, events_t more);
      total.filter_tie_positive += more.filter_tie_positive;
      total.filter_tie_negative += more.filter_tie_negative;
      total.filter_saturation_high += more.filter_saturation_high;
      total.filter_saturation_low += more.filter_saturation_low;
      total.rotation_tie_positive += more.rotation_tie_positive;
      total.rotation_tie_negative += more.rotation_tie_negative;
      total.rotation_saturation_high += more.rotation_saturation_high;
      total.rotation_saturation_low += more.rotation_saturation_low;
      return total;
    endfunction

    static function string describe(vector_t expected, vector_t got);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int p = 0; p < POSITIONS; p++)
        for (int polarization = 0; polarization < POLARIZATIONS; polarization++)
          if (expected[POSITION_BITS*p + COMPLEX_BITS*polarization +: COMPLEX_BITS]
              != got[POSITION_BITS*p + COMPLEX_BITS*polarization +: COMPLEX_BITS]) begin
            if (shown < 4)
              text = {text, $sformatf(" [position %0d %s expected (%0d,%0d) got (%0d,%0d)]", p, polarization == 0 ? "X" : "Y",
                                      sample(expected, p, polarization, 0), sample(expected, p, polarization, 1),
                                      sample(got, p, polarization, 0), sample(got, p, polarization, 1))};
            shown++;
          end
      return $sformatf("%0d samples differ%s", shown, text);
    endfunction

  endclass

  // pseudo-random stimulus, seeded per run
  class stimulus;

    static bit [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int value);
      state ^= 64'(value) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    static function bit [31:0] word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    static function int sample(int style);
      int rails[8] = '{-128, -127, 127, 126, 0, 64, -64, 1};
      case (style)
        STYLE_REALISTIC: return reference::saturate(longint'(range(-30, 30) + range(-30, 30) + range(-30, 30)));
        STYLE_FULL: return range(-128, 127);
        STYLE_RAILS: return rails[range(0, 7)];
        default: return 0;
      endcase
    endfunction

    static function vector_t vector(int style);
      vector_t value;
      for (int word_index = 0; word_index < VECTOR_BITS / SAMPLE_BITS; word_index++)
        value[SAMPLE_BITS*word_index +: SAMPLE_BITS] = SAMPLE_BITS'(sample(style));
      return value;
    endfunction

    static function vector_t garbage();
      vector_t value;
      for (int word_index = 0; word_index < VECTOR_BITS / 32; word_index++)
        value[32*word_index +: 32] = word();
      return value;
    endfunction

    // realistic profiles keep the phase small, full ones reach every rail
    static function profile_t profile(bit full);
      int taps_real[4];
      int taps_imaginary[4];
      int smooth[3];
      int weight_value;
      for (int k = 0; k < FILTER_TAPS; k++) begin
        if (full) begin
          taps_real[k] = range(-32, 31);
          taps_imaginary[k] = range(-32, 31);
        end else if (k == 0) begin
          taps_real[k] = range(20, 31);
          taps_imaginary[k] = range(-6, 6);
        end else begin
          taps_real[k] = range(-8, 8);
          taps_imaginary[k] = range(-8, 8);
        end
      end
      for (int m = 0; m < SMOOTH_TAPS; m++)
        smooth[m] = range(full ? 0 : 4, 63);
      weight_value = full ? range(-512, 511) : range(-60, 60);
      if (weight_value == 0)
        weight_value = 17;
      return reference::make_profile(taps_real, taps_imaginary, smooth, weight_value);
    endfunction

  endclass

  // rotation sums beside a rounding boundary
  localparam longint BOUNDARY_MASK = (longint'(1) <<< PHASE_SHIFT) - 1;
  localparam longint BOUNDARY_HALF = longint'(1) <<< (PHASE_SHIFT - 1);
  localparam int BOUNDARY_MARGIN = 16;
  localparam int BOUNDARY_KINDS = 8;
  localparam int BOUNDARY_TAP = 31;

  // Samples whose rotation sum lies within 16 units of a rounding boundary, below or above it. A multiplier that
  // splits each sample at its low four bits keeps floor(phase * low / 16) of the low partial product, and the last
  // bit of that term decides the rounding only in such cases, so each is taken with either parity of it. The
  // profiles take the centre filter tap 31 and the centre smoothing tap 1 alone, which makes every position
  // independent of its neighbours, and the weight is searched.
  class boundary;

    // values holds four filtered samples per case: X I, X Q, Y I, Y Q
    static int weights[$];
    static int kinds[$];
    static int values[$];
    static int lowest;
    static int highest;

    static function profile_t profile(int weight_value);
      int taps_real[4] = '{BOUNDARY_TAP, 0, 0, 0};
      int taps_imaginary[4] = '{0, 0, 0, 0};
      int smooth[3] = '{1, 0, 0};
      return reference::make_profile(taps_real, taps_imaginary, smooth, weight_value);
    endfunction

    static function int filtered(int sample_value);
      return reference::saturate(reference::requantize(longint'(BOUNDARY_TAP) * sample_value, FILTER_SHIFT));
    endfunction

    // the input sample that the centre tap maps to a filtered value, or OPEN
    static function int input_for(int value);
      for (int sample_value = -128; sample_value <= 127; sample_value++)
        if (filtered(sample_value) == value)
          return sample_value;
      return OPEN;
    endfunction

    // inverse of an odd number modulo 2^PHASE_SHIFT
    static function longint inverse(longint value);
      longint result;
      result = value & BOUNDARY_MASK;
      for (int i = 0; i < 5; i++)
        result = (result * ((2 - (value & BOUNDARY_MASK) * result) & BOUNDARY_MASK)) & BOUNDARY_MASK;
      return result;
    endfunction

    // kind: bit 2 the imaginary part, bit 1 above the boundary, bit 0 the parity
    static function bit add_case(int weight_value, int kind, int driver, int other, int rest);
      int x_real;
      int x_imaginary;
      int second;
      int root;
      longint square;
      int sample_values[2][2];
      longint powers[5];
      longint phase_value;
      longint sums[2];
      longint offset;
      profile_t chosen;

      // the other polarization takes the rest of the power as a sum of two squares
      second = OPEN;
      for (int first = 0; first <= highest && 2 * first * first <= rest; first++) begin
        square = rest - first * first;
        root = int'($floor($sqrt(real'(square)) + 0.5));
        if (root <= highest && longint'(root) * root == square)
          second = root;
        if (second != OPEN) begin
          x_real = kind[2] ? driver : other;
          x_imaginary = kind[2] ? other : driver;
          sample_values = '{'{x_real, x_imaginary}, '{first, second}};
          break;
        end
      end
      if (second == OPEN)
        return 1'b0;

      // the reference decides
      chosen = profile(weight_value);
      powers = '{default: 0};
      powers[2] = reference::power(sample_values);
      phase_value = reference::phase(chosen, reference::smoothing(chosen, powers));
      reference::rotation(phase_value, x_real, x_imaginary, sums[0], sums[1]);
      offset = (sums[kind[2]] & BOUNDARY_MASK) - BOUNDARY_HALF;
      if (offset < -BOUNDARY_MARGIN || offset >= BOUNDARY_MARGIN || (offset >= 0) != kind[1]
          || reference::requantize(sums[kind[2]], PHASE_SHIFT) < -127
          || reference::requantize(sums[kind[2]], PHASE_SHIFT) > 126)
        return 1'b0;
      weights.push_back(weight_value);
      kinds.push_back(kind);
      values.push_back(x_real);
      values.push_back(x_imaginary);
      values.push_back(sample_values[1][0]);
      values.push_back(sample_values[1][1]);
      return 1'b1;
    endfunction

    // Searches weights 1, -1, 3, -3 and so on until every kind has per_kind cases, and returns the weights searched.
    // The sum is other * 2^28 + phase * m, with m the real sample for the imaginary part and the negated imaginary
    // sample for the real part. For odd m and an odd weight the power that puts it at an offset r from the boundary is
    // (2^27 + r) / (weight * m) modulo 2^28, and only small powers are kept.
    static function int search(int per_kind);
      int filled;
      int searched;
      longint factor;
      longint power_value;
      longint phase_value;
      longint low;
      longint rounded;
      int sign;
      int kind;
      int rest;
      int count[BOUNDARY_KINDS];

      weights.delete();
      kinds.delete();
      values.delete();
      lowest = filtered(-128);
      highest = filtered(127);
      count = '{default: 0};
      filled = 0;
      searched = 0;
      for (int magnitude = 1; magnitude < (1 << (WEIGHT_BITS - 1)) && filled < BOUNDARY_KINDS; magnitude += 2)
        for (int weight_sign = 1; weight_sign >= -1 && filled < BOUNDARY_KINDS; weight_sign -= 2) begin
          searched++;
          for (int imaginary = 0; imaginary < 2; imaginary++) begin
            sign = imaginary ? 1 : -1;
            for (int driver = lowest + 1; driver <= highest; driver += 2) begin
              factor = inverse(longint'(magnitude * weight_sign) * sign * driver);
              for (int r = -BOUNDARY_MARGIN; r < BOUNDARY_MARGIN; r++) begin
                power_value = ((BOUNDARY_HALF + r) * factor) & BOUNDARY_MASK;
                if (power_value < driver * driver || power_value - driver * driver > 3 * lowest * lowest)
                  continue;
                phase_value = power_value * magnitude * weight_sign;
                low = (phase_value * sign * (driver & 15)) >>> 4;
                kind = 4 * imaginary + 2 * (r >= 0) + int'(low & 1);
                if (count[kind] >= per_kind)
                  continue;
                rest = int'(power_value) - driver * driver;

                // the same polarization's other sample keeps the result off the rails
                for (int other = lowest; other <= highest; other++) begin
                  if (other * other > rest)
                    continue;
                  rounded = reference::requantize((longint'(other) <<< PHASE_SHIFT) + phase_value * sign * driver, PHASE_SHIFT);
                  if (rounded < -127 || rounded > 126)
                    continue;
                  if (add_case(magnitude * weight_sign, kind, driver, other, rest - other * other)) begin
                    count[kind]++;
                    if (count[kind] == per_kind)
                      filled++;
                    break;
                  end
                end
              end
            end
          end
        end
      return searched;
    endfunction

  endclass

  // Accepted stream and profile selects since the last core reset. The vector on which a select lands is
  // known only within a window, so the scoreboard keeps every pair of profile states of two consecutive
  // vectors that the results so far allow, and each result must match one of them.
  class scoreboard;

    vector_t stream[$];
    longint stream_edge[$];
    int out_count;
    int generation;
    events_t events_seen;

    profile_t event_profile[$];
    int event_low[$];
    int event_high[$];
    bit event_optional[$];
    bit event_tied[$];
    int pair_first[$];
    int pair_second[$];

    function new();
      generation = 0;
      events_seen = '{default: 0};
      reset();
    endfunction

    function void reset();
      stream.delete();
      stream_edge.delete();
      out_count = 0;
      generation++;
      event_profile = '{profile_t'('0)};
      event_low = '{-1};
      event_high = '{-1};
      event_optional = '{1'b0};
      event_tied = '{1'b0};
      pair_first = '{0};
      pair_second = '{0};
    endfunction

    function void accept(vector_t vector, longint edge_number);
      stream.push_back(vector);
      stream_edge.push_back(edge_number);
    endfunction

    function int accepted();
      return stream.size();
    endfunction

    // a state is the number of the last select that landed on a vector
    function bit state_valid(int state, int vector_index);
      int last;
      last = event_profile.size() - 1;
      if (state < last && event_tied[state + 1])
        return 1'b0;
      for (int i = state + 1; i <= last; i++)
        if (!event_optional[i] && vector_index >= event_high[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit transition_ok(int from, int to, int vector_index);
      if (to < from)
        return 1'b0;
      for (int i = from + 1; i <= to; i++)
        if (vector_index < event_low[i] || vector_index > event_high[i])
          if (i == to || !event_optional[i])
            return 1'b0;
      return state_valid(to, vector_index);
    endfunction

    function void add_pair(int a, int b);
      for (int i = 0; i < pair_first.size(); i++)
        if (pair_first[i] == a && pair_second[i] == b)
          return;
      pair_first.push_back(a);
      pair_second.push_back(b);
    endfunction

    function void rebuild_pairs();
      pair_first.delete();
      pair_second.delete();
      for (int a = 0; a < event_profile.size(); a++)
        if (transition_ok(0, a, -1))
          for (int b = a; b < event_profile.size(); b++)
            if (transition_ok(a, b, 0))
              add_pair(a, b);
    endfunction

    // Vector out_count has left, so vector out_count + 1 has passed its filter: a select raised now
    // lands on a later vector. Before the first result the zero vector ahead of the stream may take it.
    function int event_open(profile_t profile, bit optional, bit tied);
      event_profile.push_back(profile);
      event_low.push_back(out_count == 0 ? -1 : out_count + 1);
      event_high.push_back(OPEN);
      event_optional.push_back(optional);
      event_tied.push_back(tied);
      if (out_count == 0)
        rebuild_pairs();
      return event_profile.size() - 1;
    endfunction

    // at the acknowledge, the first vector not yet accepted is the latest that the select can reach
    function void event_close(int index);
      event_high[index] = stream.size();
    endfunction

    function void event_make_optional(int index);
      event_optional[index] = 1'b1;
    endfunction

    function vector_t stream_vector(int index);
      if (index < 0)
        return '0;
      return stream[index];
    endfunction

    // returns an empty string when the result matches
    function string check(vector_t got);
      int v;
      vector_t vectors[3];
      profile_t profiles[3];
      int keys[$];
      vector_t results[$];
      events_t result_events[$];
      int new_first[$];
      int new_second[$];
      bit matched;
      int found;
      vector_t expected;
      events_t events;
      string message;

      v = out_count;
      out_count++;
      if (v + 1 >= stream.size())
        return $sformatf("result of vector %0d delivered while only %0d vectors were accepted", v, stream.size());
      vectors[0] = stream_vector(v - 1);
      vectors[1] = stream[v];
      vectors[2] = stream[v+1];

      matched = 1'b0;
      for (int i = 0; i < pair_first.size(); i++) begin
        if (!state_valid(pair_second[i], v))
          continue;
        for (int c = pair_second[i]; c < event_profile.size(); c++) begin
          if (!transition_ok(pair_second[i], c, v + 1))
            continue;
          found = -1;
          for (int k = 0; k < keys.size(); k++)
            if (keys[k] == (pair_first[i] << 20) + (pair_second[i] << 10) + c)
              found = k;
          if (found < 0) begin
            profiles[0] = event_profile[pair_first[i]];
            profiles[1] = event_profile[pair_second[i]];
            profiles[2] = event_profile[c];
            events = '{default: 0};
            expected = reference::result(vectors, profiles, events);
            keys.push_back((pair_first[i] << 20) + (pair_second[i] << 10) + c);
            results.push_back(expected);
            result_events.push_back(events);
            found = keys.size() - 1;
          end
          if (results[found] == got) begin
            if (!matched)
              events_seen = reference::add_events(events_seen, result_events[found]);
            matched = 1'b1;
            new_first.push_back(pair_second[i]);
            new_second.push_back(c);
          end
        end
      end

      message = "";
      if (!matched) begin
        if (results.size() == 0)
          message = $sformatf("vector %0d: the selects leave no profile for it", v);
        else
          message = $sformatf("vector %0d (accepted at edge %0d) matches none of its %0d profile assignments; against the first: %s\n  expected %h\n  got      %h",
                              v, stream_edge[v], results.size(), reference::describe(results[0], got), results[0], got);
        for (int i = 0; i < pair_first.size(); i++)
          for (int c = pair_second[i]; c < event_profile.size(); c++)
            if (transition_ok(pair_second[i], c, v + 1)) begin
              new_first.push_back(pair_second[i]);
              new_second.push_back(c);
            end
      end
      pair_first.delete();
      pair_second.delete();
      for (int i = 0; i < new_first.size(); i++)
        add_pair(new_first[i], new_second[i]);
      if (pair_first.size() == 0) begin
        pair_first = '{event_profile.size() - 1};
        pair_second = '{event_profile.size() - 1};
      end
      return message;
    endfunction

  endclass

endpackage
