// ============================================================================
// r5_model.c : bit-exact model of the R5 review case
// ============================================================================

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define FIELD_MIN (-524288)
#define FIELD_MAX 524287

typedef struct {
    long runs;
    long groups;
    long warmup;
    uint64_t seed;
    int floor_steps;
    int latency;
    int lanes;
    int mu_tap;
    int mu_bias;
    int bias_enable;
    int noise_scale;
    int sample_bits;
    long target[3];
    long trace_every;
    int replay;
} options_t;

typedef struct {
    long tap[3];
    long bias;
} row_t;

// xoshiro256**
static uint64_t random_state[4];

static inline uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

static inline uint64_t next64(void) {
    uint64_t result = rotl(random_state[1] * 5, 7) * 9;
    uint64_t t = random_state[1] << 17;
    random_state[2] ^= random_state[0];
    random_state[3] ^= random_state[1];
    random_state[1] ^= random_state[2];
    random_state[0] ^= random_state[3];
    random_state[2] ^= t;
    random_state[3] = rotl(random_state[3], 45);
    return result;
}

static void seed_state(uint64_t seed) {
    uint64_t z = seed;
    for (int i = 0; i < 4; i++) {
        z += 0x9E3779B97F4A7C15ull;
        uint64_t x = z;
        x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
        x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
        random_state[i] = x ^ (x >> 31);
    }
}

static inline long clip(long value, long low, long high) {
    return value < low ? low : (value > high ? high : value);
}

static inline long sgn(long value) { return (value >> 63) | 1; }

// rounded step R(m, mu)
static inline long rstep(long magnitude, int exponent) {
    if (exponent == 0)
        return magnitude;
    return (magnitude + (1l << (exponent - 1))) >> exponent;
}

// GCC shifts a negative signed value arithmetically, which is a floor
static inline long floor_shift(long value, int exponent) { return value >> exponent; }

static inline long bus_field(long value) { return clip(floor_shift(value + 512, 10), -512, 511); }

// Sample of the bench's white generator: four uniform integers of -64..64,
// scaled by noise_scale/100 with truncation, then rounded half up to
// 2^-sample_bits of the symbol (5 in the design)
static inline long white_sample(int symbol, int noise_scale, int sample_bits) {
    uint64_t r = next64();
    uint64_t s = next64();
    long sum = (long)(((r & 0xFFFFFFFFull) * 129) >> 32) + (long)(((r >> 32) * 129) >> 32) +
               (long)(((s & 0xFFFFFFFFull) * 129) >> 32) + (long)(((s >> 32) * 129) >> 32) - 256;
    long noise = noise_scale == 100 ? sum : sum * noise_scale / 100;
    int shift = 10 - sample_bits;
    long value = 1024 * symbol + noise;
    long level = shift > 0 ? floor_shift(value + (1l << (shift - 1)), shift) : value;
    long limit = 1l << (sample_bits + 2);
    return clip(level, -limit, limit - 1);
}

static void usage(void) {
    fprintf(stderr, "usage: r5_model [--runs N] [--groups N] [--warmup N] [--seed N] [--floor]\n"
                    "                [--latency N] [--lanes N] [--mu-tap N] [--mu-bias N] [--no-bias]\n"
                    "                [--noise-scale N] [--sample-bits N] [--target G1 G2 G3]\n"
                    "                [--trace N] [--replay]\n");
    exit(2);
}

static void parse(int argc, char **argv, options_t *options) {
    options->runs = 1;
    options->groups = 25000;
    options->warmup = 9;
    options->seed = 1;
    options->floor_steps = 0;
    options->latency = 7;
    options->lanes = 4;
    options->mu_tap = 12;
    options->mu_bias = 14;
    options->bias_enable = 1;
    options->noise_scale = 100;
    options->sample_bits = 5;
    options->target[0] = 2800;
    options->target[1] = -1390;
    options->target[2] = 810;
    options->trace_every = 0;
    options->replay = 0;
    for (int k = 1; k < argc; k++) {
        const char *name = argv[k];
        int more = argc - k - 1;
        if (!strcmp(name, "--floor"))
            options->floor_steps = 1;
        else if (!strcmp(name, "--replay"))
            options->replay = 1;
        else if (!strcmp(name, "--no-bias"))
            options->bias_enable = 0;
        else if (!strcmp(name, "--target") && more >= 3) {
            for (int i = 0; i < 3; i++)
                options->target[i] = atol(argv[++k]);
        } else if (more >= 1) {
            long value = atol(argv[++k]);
            if (!strcmp(name, "--runs")) options->runs = value;
            else if (!strcmp(name, "--groups")) options->groups = value;
            else if (!strcmp(name, "--warmup")) options->warmup = value;
            else if (!strcmp(name, "--seed")) options->seed = (uint64_t)strtoull(argv[k], NULL, 0);
            else if (!strcmp(name, "--latency")) options->latency = (int)value;
            else if (!strcmp(name, "--lanes")) options->lanes = (int)value;
            else if (!strcmp(name, "--mu-tap")) options->mu_tap = (int)value;
            else if (!strcmp(name, "--mu-bias")) options->mu_bias = (int)value;
            else if (!strcmp(name, "--noise-scale")) options->noise_scale = (int)value;
            else if (!strcmp(name, "--sample-bits")) options->sample_bits = (int)value;
            else if (!strcmp(name, "--trace")) options->trace_every = value;
            else usage();
        } else
            usage();
    }
    if (options->latency < 1 || options->latency > 64 || options->lanes < 1 || options->lanes > 4 ||
        options->groups < 1 || options->sample_bits < 5 || options->sample_bits > 10)
        usage();
}

typedef struct {
    row_t row;
    row_t seen[64];
    long errors[3];
    int symbols[3];
    long group;
} case_t;

static void clear_case(const options_t *options, case_t *state) {
    memset(state, 0, sizeof(*state));
    for (int i = 0; i < 3; i++)
        state->symbols[i] = 1;
    for (int k = 0; k < options->latency; k++)
        state->seen[k] = state->row;
}

// One group of four samples, all lanes on the row: errors, whitening, steps, merge
static void step_group(const options_t *options, case_t *state, const int symbol[4], const long sample[4]) {
    row_t read = state->seen[state->group % options->latency];
    long sum_tap[3] = {0, 0, 0};
    long sum_bias = 0;
    long unit_bias = rstep(1l << 18, options->mu_bias);

    for (int lane = 0; lane < 4; lane++) {
        long ideal = (long)symbol[lane] * (1l << 18);
        for (int i = 0; i < 3; i++)
            ideal += options->target[i] * state->symbols[i];
        long diff = sample[lane] * (1l << (18 - options->sample_bits)) - ideal;
        long e = clip(floor_shift(diff + 512, 10), -2048, 2047);

        long acc = e * (1l << 18);
        for (int i = 0; i < 3; i++)
            acc -= read.tap[i] * state->errors[i];
        acc -= read.bias * (1l << 8);
        long w = clip(floor_shift(acc + (1l << 19), 20), -512, 511);

        if (lane < options->lanes) {
            for (int i = 0; i < 3; i++) {
                long previous = state->errors[i];
                long magnitude = previous < 0 ? -previous : previous;
                if (options->floor_steps)
                    sum_tap[i] += floor_shift(sgn(w) * sgn(previous) * magnitude * 1024, options->mu_tap);
                else
                    sum_tap[i] += sgn(w) * sgn(previous) * rstep(magnitude * 1024, options->mu_tap);
            }
            sum_bias += sgn(w) * unit_bias;
        }

        state->errors[2] = state->errors[1];
        state->errors[1] = state->errors[0];
        state->errors[0] = e;
        state->symbols[2] = state->symbols[1];
        state->symbols[1] = state->symbols[0];
        state->symbols[0] = symbol[lane];
    }

    // merged write on the row as it stands
    for (int i = 0; i < 3; i++)
        state->row.tap[i] = clip(state->row.tap[i] + sum_tap[i], FIELD_MIN, FIELD_MAX);
    if (options->bias_enable)
        state->row.bias = clip(state->row.bias + sum_bias, FIELD_MIN, FIELD_MAX);
    state->seen[state->group % options->latency] = state->row;
    state->group++;
}

// One run from a cleared row. Prints, per tap, the mean, lowest and highest bus
// value over the watched groups, then the mean stored tap and bias in 2^-18.
static void run(const options_t *options, long index) {
    case_t state;
    long bus_sum[3] = {0, 0, 0};
    long bus_low[3] = {1000, 1000, 1000};
    long bus_high[3] = {-1000, -1000, -1000};
    double tap_sum[3] = {0, 0, 0};
    double bias_sum = 0;
    long total = options->warmup + options->groups;
    uint64_t bits = 0;

    clear_case(options, &state);
    for (long group = 0; group < total; group++) {
        int symbol[4];
        long sample[4];
        if (group % 16 == 0)
            bits = next64();
        for (int lane = 0; lane < 4; lane++) {
            symbol[lane] = (bits & 1) ? 1 : -1;
            bits >>= 1;
            sample[lane] = white_sample(symbol[lane], options->noise_scale, options->sample_bits);
        }
        step_group(options, &state, symbol, sample);

        if (group < options->warmup)
            continue;
        for (int i = 0; i < 3; i++) {
            long value = bus_field(state.row.tap[i]);
            bus_sum[i] += value;
            if (value < bus_low[i]) bus_low[i] = value;
            if (value > bus_high[i]) bus_high[i] = value;
            tap_sum[i] += (double)state.row.tap[i];
        }
        bias_sum += (double)state.row.bias;
        if (options->trace_every && (group - options->warmup) % options->trace_every == 0)
            printf("trace %ld %ld %ld %ld %ld\n", group - options->warmup, state.row.tap[0], state.row.tap[1],
                   state.row.tap[2], state.row.bias);
    }

    double count = (double)options->groups;
    printf("run %ld", index);
    for (int i = 0; i < 3; i++)
        printf(" %.6f %ld %ld", (double)bus_sum[i] / count, bus_low[i], bus_high[i]);
    for (int i = 0; i < 3; i++)
        printf(" %.3f", tap_sum[i] / count);
    printf(" %.3f\n", bias_sum / count);
}

// Groups taken from a simulation: a line "H e1 e2 e3 a1 a2 a3" gives the history
// before the first group, each line "G BITS SAMPLES" (hex, lane 0 lowest) one
// group. Prints the update bus fields of row 0 after each group.
static int replay(const options_t *options) {
    case_t state;
    char line[256];
    clear_case(options, &state);
    while (fgets(line, sizeof line, stdin)) {
        if (line[0] == 'H') {
            if (sscanf(line + 1, "%ld %ld %ld %d %d %d", &state.errors[0], &state.errors[1], &state.errors[2],
                       &state.symbols[0], &state.symbols[1], &state.symbols[2]) != 6)
                return 1;
        } else if (line[0] == 'G') {
            unsigned bits;
            unsigned long data;
            int symbol[4];
            long sample[4];
            if (sscanf(line + 1, "%x %lx", &bits, &data) != 2)
                return 1;
            for (int lane = 0; lane < 4; lane++) {
                symbol[lane] = ((bits >> lane) & 1) ? 1 : -1;
                sample[lane] = (long)(signed char)((data >> (8 * lane)) & 0xFF);
            }
            step_group(options, &state, symbol, sample);
            printf("B %ld %ld %ld %ld\n", bus_field(state.row.tap[0]), bus_field(state.row.tap[1]),
                   bus_field(state.row.tap[2]), bus_field(state.row.bias));
        }
    }
    return 0;
}

int main(int argc, char **argv) {
    options_t options;
    if ((-5l >> 1) != -3) {
        fprintf(stderr, "r5_model: this compiler does not shift negative values arithmetically\n");
        return 2;
    }
    parse(argc, argv, &options);
    if (options.replay)
        return replay(&options);
    seed_state(options.seed);
    for (long index = 0; index < options.runs; index++)
        run(&options, index);
    return 0;
}
