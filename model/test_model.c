/* Aloe-LIC model directed tests */

#include "aloe_lic_model.h"

#include <inttypes.h>
#include <stdio.h>
#include <string.h>

static int failures;
static int checks;

static void expect(const char *name, int64_t got, int64_t want)
{
    checks++;
    if (got != want) {
        failures++;
        printf("FAIL %s: got %" PRId64 ", expected %" PRId64 "\n", name, got, want);
    }
}

static void report(const char *group)
{
    static int last_failures;

    printf("%-12s %s\n", group, failures == last_failures ? "ok" : "FAILED");
    last_failures = failures;
}

static aloe_block make_block(int width, int height)
{
    aloe_block block;

    memset(&block, 0, sizeof(block));
    block.x = 64;
    block.y = 64;
    block.width = width;
    block.height = height;
    block.lic_on = 1;
    block.tm_on = 1;
    block.above_avail = 1;
    block.left_avail = 1;
    return block;
}

static int sample_at(const aloe_beat *beats, int word, int slot)
{
    return (int)((beats[word / 2].word[word % 2] >> (16 * slot)) & 0xffff);
}

static void check_fit(const char *name, const uint16_t *x, const uint16_t *y, int count, int scale, int offset)
{
    char label[64];
    aloe_pair pair = aloe_fit_samples(x, y, count, 1, NULL);

    snprintf(label, sizeof(label), "%s scale", name);
    expect(label, pair.scale, scale);
    snprintf(label, sizeof(label), "%s offset", name);
    expect(label, pair.offset, offset);
}

static void test_sizes(void)
{
    expect("nbr beats 8x8", aloe_nbr_beats(8, 8), 10);
    expect("nbr beats 16x16", aloe_nbr_beats(16, 16), 20);
    expect("nbr beats 32x32", aloe_nbr_beats(32, 32), 40);
    expect("nbr beats 8x32", aloe_nbr_beats(8, 32), 25);
    expect("win beats 8x8", aloe_win_beats(8, 8), 110);
    expect("win beats 16x16", aloe_win_beats(16, 16), 148);
    expect("win beats 32x32", aloe_win_beats(32, 32), 224);
    expect("win beats 8x32", aloe_win_beats(8, 32), 167);
    expect("pred beats 8x8", aloe_pred_beats(8, 8), 12);
    expect("pred beats 16x16", aloe_pred_beats(16, 16), 48);
    expect("pred beats 32x32", aloe_pred_beats(32, 32), 192);
    expect("pred beats 8x32", aloe_pred_beats(8, 32), 48);
    report("sizes");
}

static void test_commands(void)
{
    aloe_settings settings;
    aloe_block block;

    /* Decode at reset values */
    aloe_reset(&settings);
    expect("block decoded", aloe_command(&settings, aloe_block_word(0, 5, 3, 0, -3, 7), &block), 1);
    expect("size field 3 width", block.width, 32);
    expect("height", block.height, 8);
    expect("mvx sign", block.mvx, -3);
    expect("mvy", block.mvy, 7);
    expect("lic off after reset", block.lic_on, 0);
    expect("tm off after reset", block.tm_on, 0);
    expect("left at x 0", block.left_avail, 0);
    expect("above over slice_y0 0", block.above_avail, 1);

    /* Load picture and slice packets with ignored bits set */
    expect("picture", aloe_command(&settings, (1ull << 62) | 0x3ffffffffffffff1ull, &block), 0);
    expect("picture lic", settings.pic_lic_enable, 1);
    expect("picture tm", settings.pic_tm_enable, 0);
    expect("slice", aloe_command(&settings, (2ull << 62) | 0x0ff3e000ull | (3ull << 16) | 100, &block), 0);
    expect("slice_y0", settings.slice_y0, 100);
    expect("reserved", aloe_command(&settings, 0xc000000000000000ull | aloe_block_word(8, 8, 1, 1, 0, 0), &block), 0);
    expect("slice_y0 kept", settings.slice_y0, 100);

    aloe_command(&settings, aloe_block_word(8, 100, 1, 2, 0, 0), &block);
    expect("lic on", block.lic_on, 1);
    expect("tm off by picture", block.tm_on, 0);
    expect("above at y == slice_y0", block.above_avail, 0);
    aloe_command(&settings, aloe_block_word(8, 101, 1, 2, 0, 0), &block);
    expect("above at y > slice_y0", block.above_avail, 1);
    report("commands");
}

static void test_layout(void)
{
    aloe_block block = make_block(16, 16);
    aloe_neighbors neighbors;
    aloe_window window;
    aloe_prediction prediction;
    static aloe_beat beats[ALOE_MAX_WIN_BEATS];

    /* Check neighbor packet positions */
    memset(&neighbors, 0, sizeof(neighbors));
    neighbors.left[3][0] = 0x111;
    neighbors.chroma_column[1][0] = 0x222;
    expect("nbr 16x16 beats", aloe_pack_neighbors(&block, &neighbors, beats), 20);
    expect("left column 3 at word 28", sample_at(beats, 28, 0), 0x111);
    expect("Cr column at word 38", sample_at(beats, 38, 0), 0x222);

    block = make_block(8, 8);
    memset(&neighbors, 0, sizeof(neighbors));
    neighbors.chroma_column[1][3] = 0x333;
    expect("nbr 8x8 beats", aloe_pack_neighbors(&block, &neighbors, beats), 10);
    expect("8x8 Cr column at word 19", sample_at(beats, 19, 3), 0x333);

    /* Check window packet positions */
    block = make_block(16, 16);
    memset(&window, 0, sizeof(window));
    window.line[10][7] = 0x3ab;
    window.line[28][7] = 0x3cd;
    window.line[39][7] = 0x3ef;
    expect("win 16x16 beats", aloe_pack_window(&block, &window, beats), 148);
    expect("line 10 sample 7", sample_at(beats, 81, 3), 0x3ab);
    expect("line 28 sample 7", sample_at(beats, 28 * 8 + 1, 3), 0x3cd);
    expect("line 39 sample 7", sample_at(beats, 294 + 1, 3), 0x3ef);

    /* Ignore bits 15:10 on unpack */
    beats[40].word[1] |= 0xfc00ull << 48;
    aloe_unpack_window(&block, beats, &window);
    expect("upper bits ignored", window.line[10][7], 0x3ab);

    /* Pack two 4-sample chroma rows a beat */
    block = make_block(8, 8);
    memset(&prediction, 0, sizeof(prediction));
    prediction.chroma[0][0] = -5;
    prediction.chroma[0][4] = 77;
    prediction.chroma[1][15] = -32768;
    expect("pred 8x8 beats", aloe_pack_prediction(&block, &prediction, beats), 12);
    expect("Cb row 0 at beat 8", sample_at(beats, 16, 0), 0xfffb);
    expect("Cb row 1 in beat 8 high word", sample_at(beats, 17, 0), 77);
    expect("Cr last sample", sample_at(beats, 23, 3), 0x8000);
    report("layout");
}

static void test_fit(void)
{
    static const uint16_t ramp_x[4] = { 100, 200, 300, 400 };
    static const uint16_t ramp_y[4] = { 150, 250, 350, 450 };
    static const uint16_t flat_x[4] = { 300, 300, 300, 300 };
    static const uint16_t flat_y[4] = { 10, 20, 30, 41 };
    static const uint16_t narrow_x[4] = { 500, 501, 502, 503 };
    static const uint16_t rising_y[4] = { 100, 200, 300, 400 };
    static const uint16_t falling_y[4] = { 400, 300, 200, 100 };
    static const uint16_t edge_x[4] = { 100, 101, 100, 101 };
    static const uint16_t edge_up_y[4] = { 0, 8, 0, 8 };
    static const uint16_t edge_down_y[4] = { 8, 0, 8, 0 };
    static const uint16_t negative_x[4] = { 180, 140, 480, 680 };
    static const uint16_t negative_y[4] = { 225, 800, 635, 430 };
    static const uint16_t floor_x[4] = { 690, 650, 430, 740 };
    static const uint16_t floor_y[4] = { 375, 450, 165, 535 };
    aloe_fit_sums sums;
    aloe_pair pair;

    /* Unit slope, offset 50 */
    check_fit("ramp", ramp_x, ramp_y, 4, 64, 50);

    /* Zero denominator, offset floor(-1099 / 4) */
    check_fit("flat", flat_x, flat_y, 4, 64, -275);

    /* Clamp at both ends, 6400 and -6400 before the clamp */
    check_fit("clamp high", narrow_x, rising_y, 4, 511, -3754);
    check_fit("clamp low", narrow_x, falling_y, 4, -512, 4262);

    /* Quotient exactly 512 clamps, exactly -512 does not */
    check_fit("edge 512", edge_x, edge_up_y, 4, 511, -799);
    check_fit("edge -512", edge_x, edge_down_y, 4, -512, 808);

    /* -94400 * 64 / 788800 = -7.66 truncates to -7, and -7 * 1480 >> 6 = -162 */
    check_fit("negative num", negative_x, negative_y, 4, -7, 563);
    aloe_fit_samples(negative_x, negative_y, 4, 1, &sums);
    expect("negative num value", sums.num, -94400);
    expect("negative num den", sums.den, 788800);

    /* Scale 69, then floor(-1181 / 4) = -296 */
    check_fit("negative offset", floor_x, floor_y, 4, 69, -296);

    /* Lic off and no samples give 64/0 */
    pair = aloe_fit_samples(ramp_x, flat_y, 4, 0, NULL);
    expect("lic off scale", pair.scale, 64);
    expect("lic off offset", pair.offset, 0);
    pair = aloe_fit_samples(ramp_x, flat_y, 0, 1, NULL);
    expect("no sample scale", pair.scale, 64);
    expect("no sample offset", pair.offset, 0);

    /* Check the shift and divide helpers */
    expect("shift -1", aloe_shift_right(-1, 6), -1);
    expect("shift -6000", aloe_shift_right(-6000, 6), -94);
    expect("divide -7", aloe_divide_toward_zero(-7, 2), -3);
    expect("divide 7", aloe_divide_toward_zero(7, 2), 3);
    report("fit");
}

static void test_apply(void)
{
    aloe_pair high = { 511, 100 };
    aloe_pair inverse = { -512, 0 };
    aloe_pair unit = { 64, 0 };
    aloe_pair half = { 32, 0 };
    aloe_pair odd = { 37, 5 };
    aloe_pair dark = { -64, 100 };
    aloe_pair bright = { 511, 0 };

    /* Saturate at both ends */
    expect("511 * 32767", aloe_apply_sample(high, 32767), 32767);
    expect("511 * -32768", aloe_apply_sample(high, -32768), -32768);
    expect("-512 * -32768", aloe_apply_sample(inverse, -32768), 32767);
    expect("-512 * 32767", aloe_apply_sample(inverse, 32767), -32768);
    expect("top edge inside", aloe_apply_sample(high, 4091), 32764);
    expect("top edge outside", aloe_apply_sample(high, 4092), 32767);

    /* Shift negative products down to the floor */
    expect("unit -1", aloe_apply_sample(unit, -1), -1);
    expect("half -1", aloe_apply_sample(half, -1), -1);
    expect("37 * -3 + 5", aloe_apply_sample(odd, -3), 3);

    /* Clamp the search adjustment to 10 bits */
    expect("adjust low", aloe_adjust(dark, 500), 0);
    expect("adjust high", aloe_adjust(bright, 1000), 1023);
    expect("adjust small", aloe_adjust((aloe_pair){ 63, 0 }, 1), 0);
    report("apply");
}

static void test_prediction_pairs(void)
{
    aloe_block block = make_block(8, 8);
    aloe_prediction in;
    aloe_result result;
    aloe_beat in_beats[ALOE_MAX_PRED_BEATS];
    aloe_beat out_beats[ALOE_MAX_PRED_BEATS];
    aloe_apply_stats stats = { 0, 0 };

    /* Apply each component with its own pair */
    memset(&in, 0, sizeof(in));
    memset(&result, 0, sizeof(result));
    result.pair[ALOE_LUMA] = (aloe_pair){ 511, 100 };
    result.pair[ALOE_CB] = (aloe_pair){ -512, 0 };
    result.pair[ALOE_CR] = (aloe_pair){ 64, -5 };
    in.luma[0] = 32767;
    in.luma[1] = -32768;
    in.chroma[0][0] = -32768;
    in.chroma[0][1] = 32767;
    in.chroma[1][0] = -3;
    aloe_pack_prediction(&block, &in, in_beats);
    expect("pred out beats", aloe_process_prediction(&block, &result, in_beats, out_beats, &stats), 12);
    expect("luma high", sample_at(out_beats, 0, 0), 0x7fff);
    expect("luma low", sample_at(out_beats, 0, 1), 0x8000);
    expect("luma zero input", sample_at(out_beats, 0, 2), 100);
    expect("Cb high", sample_at(out_beats, 16, 0), 0x7fff);
    expect("Cb low", sample_at(out_beats, 16, 1), 0x8000);
    expect("Cr", sample_at(out_beats, 20, 0), 0xfff8);
    expect("saturated low", stats.saturated_low, 2);
    expect("saturated high", stats.saturated_high, 2);
    report("pairs");
}

static void test_lanes(void)
{
    static const uint64_t all_equal[9] = { 7, 7, 7, 7, 7, 7, 7, 7, 7 };
    static const uint64_t centre_tie[9] = { 3, 9, 9, 9, 3, 9, 9, 9, 3 };
    static const uint64_t index_tie[9] = { 9, 9, 9, 9, 9, 2, 9, 2, 2 };
    static const uint64_t single[9] = { 9, 9, 9, 9, 9, 9, 9, 9, 1 };

    expect("all equal", aloe_pick_lane(all_equal), 4);
    expect("centre wins tie", aloe_pick_lane(centre_tie), 4);
    expect("lowest index wins tie", aloe_pick_lane(index_tie), 5);
    expect("single minimum", aloe_pick_lane(single), 8);
    report("lanes");
}

/* Bright wall right of column X, or below row Y, in an otherwise darker window */
static void step_window(const aloe_block *block, int vertical, aloe_window *window)
{
    memset(window, 0, sizeof(*window));
    for (int line = 0; line < 36; line++) {
        for (int sample = 0; sample < ALOE_LINE_SAMPLES; sample++) {
            int bright;

            if (line < 18)
                bright = vertical ? line >= 11 : sample >= 7;
            else
                bright = vertical ? sample >= 7 : line - 18 >= 11;
            window->line[line][sample] = bright ? 1023 : (uint16_t)(400 + (sample * 7 + line * 3) % 200);
        }
    }
    for (int line = 36; line < 40; line++)
        for (int sample = 0; sample < aloe_window_line_samples(block->width, block->height, line); sample++)
            window->line[line][sample] = 512;
}

static void bright_neighbors(aloe_neighbors *neighbors)
{
    memset(neighbors, 0, sizeof(*neighbors));
    for (int line = 0; line < ALOE_TEMPLATE_LINES; line++) {
        for (int sample = 0; sample < ALOE_MAX_SIZE; sample++) {
            neighbors->above[line][sample] = 1023;
            neighbors->left[line][sample] = 1023;
        }
    }
}

static void test_search(void)
{
    aloe_block block = make_block(8, 8);
    aloe_neighbors neighbors;
    aloe_window window;
    aloe_result result;
    static aloe_beat nbr_beats[ALOE_MAX_NBR_BEATS];
    static aloe_beat win_beats[ALOE_MAX_WIN_BEATS];

    bright_neighbors(&neighbors);
    block.lic_on = 0;

    /* Lanes 2, 5, 8 tie in round 1, lane 2 wins, then the centre twice */
    step_window(&block, 0, &window);
    memset(&result, 0, sizeof(result));
    aloe_fit(&block, &neighbors, &window, &result);
    aloe_search(&block, &neighbors, &window, &result);
    expect("right wall dy", result.dy, -4);
    expect("right wall dx", result.dx, 4);
    expect("right wall index ties", result.index_ties, 1);
    expect("right wall centre ties", result.centre_ties, 2);

    /* Lanes 6, 7, 8 tie in round 1, lane 6 wins */
    step_window(&block, 1, &window);
    aloe_search(&block, &neighbors, &window, &result);
    expect("bottom wall dy", result.dy, 4);
    expect("bottom wall dx", result.dx, -4);

    /* A flat window ties every lane, so the centre stays */
    memset(&window, 0, sizeof(window));
    aloe_search(&block, &neighbors, &window, &result);
    expect("flat dy", result.dy, 0);
    expect("flat dx", result.dx, 0);
    expect("flat centre ties", result.centre_ties, 3);

    /* Skip the search without tm or templates */
    step_window(&block, 0, &window);
    block.tm_on = 0;
    aloe_search(&block, &neighbors, &window, &result);
    expect("tm off", result.searched || result.dx, 0);
    block.tm_on = 1;
    block.above_avail = 0;
    block.left_avail = 0;
    aloe_search(&block, &neighbors, &window, &result);
    expect("no template", result.searched || result.dx, 0);

    /* Wrap the refined vector modulo 2^16 */
    block = make_block(8, 8);
    block.lic_on = 0;
    block.mvx = 0x7ffe;
    block.mvy = -2;
    aloe_pack_neighbors(&block, &neighbors, nbr_beats);
    aloe_pack_window(&block, &window, win_beats);
    aloe_refine(&block, nbr_beats, win_beats, &result);
    expect("mv word", result.mv_word, 0xfffa8002u);
    report("search");
}

int main(void)
{
    test_sizes();
    test_commands();
    test_layout();
    test_fit();
    test_apply();
    test_prediction_pairs();
    test_lanes();
    test_search();

    printf("%d checks, %d failed\n", checks, failures);
    printf("MODEL CHECK %s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
