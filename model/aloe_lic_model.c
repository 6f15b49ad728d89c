/* Aloe-LIC reference model */

#include "aloe_lic_model.h"

#include <assert.h>
#include <string.h>

#define SAMPLE_MASK 0x3ff
#define SAMPLE_MAX 1023

static int64_t clamp64(int64_t value, int64_t low, int64_t high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

static int log2_exact(int value)
{
    int shift = 0;

    while ((1 << shift) < value)
        shift++;
    assert((1 << shift) == value);
    return shift;
}

static int min_int(int a, int b)
{
    return a < b ? a : b;
}

/* Command stream */

void aloe_reset(aloe_settings *settings)
{
    memset(settings, 0, sizeof(*settings));
}

int aloe_size_log(int field)
{
    return field == 3 ? 2 : field;
}

uint64_t aloe_block_word(unsigned x, unsigned y, int wlog_field, int hlog_field, int mvx, int mvy)
{
    uint64_t word = 0;

    word |= (uint64_t)(y & 0x1fff) << 49;
    word |= (uint64_t)(x & 0x1fff) << 36;
    word |= (uint64_t)(hlog_field & 3) << 34;
    word |= (uint64_t)(wlog_field & 3) << 32;
    word |= (uint64_t)(mvy & 0xffff) << 16;
    word |= (uint64_t)(mvx & 0xffff);
    return word;
}

int aloe_command(aloe_settings *settings, uint64_t word, aloe_block *block)
{
    int type = (int)(word >> 62);

    switch (type) {
    case 1:
        settings->pic_lic_enable = (int)(word & 1);
        settings->pic_tm_enable = (int)((word >> 1) & 1);
        return 0;
    case 2:
        settings->slice_y0 = (unsigned)(word & 0x1fff);
        settings->lic_enable = (int)((word >> 16) & 1);
        settings->tm_enable = (int)((word >> 17) & 1);
        return 0;
    case 3:
        return 0;
    default:
        break;
    }

    /* Decode block fields */
    block->y = (unsigned)((word >> 49) & 0x1fff);
    block->x = (unsigned)((word >> 36) & 0x1fff);
    block->height = 8 << aloe_size_log((int)((word >> 34) & 3));
    block->width = 8 << aloe_size_log((int)((word >> 32) & 3));
    block->mvy = (int16_t)(uint16_t)(word >> 16);
    block->mvx = (int16_t)(uint16_t)word;

    /* Take a copy of the settings */
    block->lic_on = settings->pic_lic_enable && settings->lic_enable;
    block->tm_on = settings->pic_tm_enable && settings->tm_enable;
    block->above_avail = block->y > settings->slice_y0;
    block->left_avail = block->x > 0;
    return 1;
}

/* Packet sizes */

static int words_for(int samples)
{
    return (samples + 3) / 4;
}

int aloe_nbr_words(int width, int height)
{
    int luma = ALOE_TEMPLATE_LINES * (words_for(width) + words_for(height));
    int chroma = 2 * (words_for(width / 2) + words_for(height / 2));

    return luma + chroma;
}

int aloe_nbr_beats(int width, int height)
{
    return (aloe_nbr_words(width, height) + 1) / 2;
}

int aloe_window_line_samples(int width, int height, int line)
{
    if (line < 18)
        return width + 14;
    if (line < 36)
        return height + 14;
    return (line % 2 == 0) ? width / 2 : height / 2;
}

int aloe_win_words(int width, int height)
{
    int words = 0;

    for (int line = 0; line < ALOE_WINDOW_LINES; line++)
        words += words_for(aloe_window_line_samples(width, height, line));
    return words;
}

int aloe_win_beats(int width, int height)
{
    return (aloe_win_words(width, height) + 1) / 2;
}

int aloe_pred_beats(int width, int height)
{
    return 3 * width * height / 16;
}

/* Word streams */

typedef struct {
    aloe_beat *beats;
    const aloe_beat *source;
    int words;
} word_stream;

static void put_word(word_stream *stream, uint64_t word)
{
    stream->beats[stream->words / 2].word[stream->words % 2] = word;
    stream->words++;
}

static void put_line(word_stream *stream, const uint16_t *samples, int count)
{
    for (int first = 0; first < count; first += 4) {
        uint64_t word = 0;

        for (int i = 0; i < 4 && first + i < count; i++)
            word |= (uint64_t)samples[first + i] << (16 * i);
        put_word(stream, word);
    }
}

static int finish_stream(word_stream *stream)
{
    if (stream->words % 2)
        put_word(stream, 0);
    return stream->words / 2;
}

static uint64_t get_word(word_stream *stream)
{
    uint64_t word = stream->source[stream->words / 2].word[stream->words % 2];

    stream->words++;
    return word;
}

static void get_line(word_stream *stream, uint16_t *samples, int count)
{
    for (int first = 0; first < count; first += 4) {
        uint64_t word = get_word(stream);

        for (int i = 0; i < 4 && first + i < count; i++)
            samples[first + i] = (uint16_t)((word >> (16 * i)) & SAMPLE_MASK);
    }
}

/* Neighbor packet */

int aloe_pack_neighbors(const aloe_block *block, const aloe_neighbors *neighbors, aloe_beat *beats)
{
    word_stream stream = { beats, NULL, 0 };

    for (int row = 0; row < ALOE_TEMPLATE_LINES; row++)
        put_line(&stream, neighbors->above[row], block->width);
    for (int column = 0; column < ALOE_TEMPLATE_LINES; column++)
        put_line(&stream, neighbors->left[column], block->height);
    for (int plane = 0; plane < 2; plane++) {
        put_line(&stream, neighbors->chroma_row[plane], block->width / 2);
        put_line(&stream, neighbors->chroma_column[plane], block->height / 2);
    }
    return finish_stream(&stream);
}

void aloe_unpack_neighbors(const aloe_block *block, const aloe_beat *beats, aloe_neighbors *neighbors)
{
    word_stream stream = { NULL, beats, 0 };

    memset(neighbors, 0, sizeof(*neighbors));
    for (int row = 0; row < ALOE_TEMPLATE_LINES; row++)
        get_line(&stream, neighbors->above[row], block->width);
    for (int column = 0; column < ALOE_TEMPLATE_LINES; column++)
        get_line(&stream, neighbors->left[column], block->height);
    for (int plane = 0; plane < 2; plane++) {
        get_line(&stream, neighbors->chroma_row[plane], block->width / 2);
        get_line(&stream, neighbors->chroma_column[plane], block->height / 2);
    }
}

/* Window packet */

int aloe_pack_window(const aloe_block *block, const aloe_window *window, aloe_beat *beats)
{
    word_stream stream = { beats, NULL, 0 };

    for (int line = 0; line < ALOE_WINDOW_LINES; line++)
        put_line(&stream, window->line[line], aloe_window_line_samples(block->width, block->height, line));
    return finish_stream(&stream);
}

void aloe_unpack_window(const aloe_block *block, const aloe_beat *beats, aloe_window *window)
{
    word_stream stream = { NULL, beats, 0 };

    memset(window, 0, sizeof(*window));
    for (int line = 0; line < ALOE_WINDOW_LINES; line++)
        get_line(&stream, window->line[line], aloe_window_line_samples(block->width, block->height, line));
}

/* Prediction packet */

static int prediction_component(const aloe_block *block, int index, int *position)
{
    int luma = block->width * block->height;
    int chroma = luma / 4;

    if (index < luma) {
        *position = index;
        return ALOE_LUMA;
    }
    if (index < luma + chroma) {
        *position = index - luma;
        return ALOE_CB;
    }
    *position = index - luma - chroma;
    return ALOE_CR;
}

static int16_t get_prediction(const aloe_prediction *prediction, const aloe_block *block, int index)
{
    int position;
    int component = prediction_component(block, index, &position);

    if (component == ALOE_LUMA)
        return prediction->luma[position];
    return prediction->chroma[component - ALOE_CB][position];
}

static void set_prediction(aloe_prediction *prediction, const aloe_block *block, int index, int16_t sample)
{
    int position;
    int component = prediction_component(block, index, &position);

    if (component == ALOE_LUMA)
        prediction->luma[position] = sample;
    else
        prediction->chroma[component - ALOE_CB][position] = sample;
}

int aloe_pack_prediction(const aloe_block *block, const aloe_prediction *prediction, aloe_beat *beats)
{
    int beat_count = aloe_pred_beats(block->width, block->height);

    for (int beat = 0; beat < beat_count; beat++) {
        beats[beat].word[0] = 0;
        beats[beat].word[1] = 0;
        for (int index = 0; index < 8; index++) {
            uint16_t sample = (uint16_t)get_prediction(prediction, block, beat * 8 + index);

            beats[beat].word[index / 4] |= (uint64_t)sample << (16 * (index % 4));
        }
    }
    return beat_count;
}

void aloe_unpack_prediction(const aloe_block *block, const aloe_beat *beats, aloe_prediction *prediction)
{
    int beat_count = aloe_pred_beats(block->width, block->height);

    memset(prediction, 0, sizeof(*prediction));
    for (int beat = 0; beat < beat_count; beat++) {
        for (int index = 0; index < 8; index++) {
            uint64_t word = beats[beat].word[index / 4];

            set_prediction(prediction, block, beat * 8 + index, (int16_t)(uint16_t)(word >> (16 * (index % 4))));
        }
    }
}

/* Arithmetic */

int64_t aloe_shift_right(int64_t value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return -((-value - 1) >> shift) - 1;
}

int64_t aloe_divide_toward_zero(int64_t numerator, int64_t denominator)
{
    int64_t magnitude = (numerator < 0 ? -numerator : numerator) / denominator;

    return numerator < 0 ? -magnitude : magnitude;
}

aloe_pair aloe_fit_samples(const uint16_t *reference, const uint16_t *current, int count, int lic_on,
                           aloe_fit_sums *sums)
{
    aloe_pair pair = { ALOE_SCALE_ONE, 0 };
    aloe_fit_sums local;
    int64_t magnitude;
    int shift;

    /* Accumulate sums */
    memset(&local, 0, sizeof(local));
    local.samples = count;
    for (int i = 0; i < count; i++) {
        int64_t x = reference[i];
        int64_t y = current[i];

        local.sum_x += x;
        local.sum_y += y;
        local.sum_xy += x * y;
        local.sum_xx += x * x;
    }
    local.num = count * local.sum_xy - local.sum_x * local.sum_y;
    local.den = count * local.sum_xx - local.sum_x * local.sum_x;
    if (sums)
        *sums = local;

    if (count == 0 || !lic_on)
        return pair;
    shift = log2_exact(count);

    /* Solve scale, clamp before dividing */
    if (local.den != 0) {
        magnitude = local.num < 0 ? -local.num : local.num;
        if (magnitude * ALOE_SCALE_ONE >= 512 * local.den)
            pair.scale = local.num < 0 ? ALOE_SCALE_MIN : ALOE_SCALE_MAX;
        else
            pair.scale = (int)aloe_divide_toward_zero(local.num * ALOE_SCALE_ONE, local.den);
    }

    /* Solve offset */
    pair.offset = (int)aloe_shift_right(local.sum_y - aloe_shift_right(pair.scale * local.sum_x, 6), shift);
    return pair;
}

int aloe_adjust(aloe_pair pair, int sample)
{
    int64_t value = aloe_shift_right((int64_t)pair.scale * sample, 6) + pair.offset;

    return (int)clamp64(value, 0, SAMPLE_MAX);
}

int16_t aloe_apply_sample(aloe_pair pair, int16_t sample)
{
    int64_t value = aloe_shift_right((int64_t)pair.scale * sample, 6) + pair.offset;

    return (int16_t)clamp64(value, INT16_MIN, INT16_MAX);
}

int aloe_pick_lane(const uint64_t sad[9])
{
    int best = 4;

    for (int lane = 0; lane < 9; lane++)
        if (sad[lane] < sad[best])
            best = lane;
    return best;
}

/* Fit */

static void gather_side(const uint16_t *reference, const uint16_t *current, int length, int count,
                        uint16_t *reference_out, uint16_t *current_out, int *used)
{
    int step = length / count;

    for (int i = 0; i < count; i++) {
        reference_out[*used] = reference[i * step];
        current_out[*used] = current[i * step];
        (*used)++;
    }
}

void aloe_fit(const aloe_block *block, const aloe_neighbors *neighbors, const aloe_window *window,
              aloe_result *result)
{
    int width = block->width;
    int height = block->height;
    int luma_count = min_int(width, height);
    uint16_t reference[2 * ALOE_MAX_SIZE];
    uint16_t current[2 * ALOE_MAX_SIZE];
    int used = 0;

    /* Fit luma on the nearest row and column */
    if (block->above_avail)
        gather_side(&window->line[10][7], neighbors->above[3], width, luma_count, reference, current, &used);
    if (block->left_avail)
        gather_side(&window->line[28][7], neighbors->left[3], height, luma_count, reference, current, &used);
    result->pair[ALOE_LUMA] = aloe_fit_samples(reference, current, used, block->lic_on, &result->sums[ALOE_LUMA]);

    /* Fit each chroma plane */
    for (int plane = 0; plane < 2; plane++) {
        used = 0;
        if (block->above_avail)
            gather_side(window->line[36 + 2 * plane], neighbors->chroma_row[plane], width / 2, luma_count / 2,
                        reference, current, &used);
        if (block->left_avail)
            gather_side(window->line[37 + 2 * plane], neighbors->chroma_column[plane], height / 2, luma_count / 2,
                        reference, current, &used);
        result->pair[ALOE_CB + plane] = aloe_fit_samples(reference, current, used, block->lic_on,
                                                         &result->sums[ALOE_CB + plane]);
    }
}

/* Search */

uint64_t aloe_sad(const aloe_block *block, const aloe_neighbors *neighbors, const aloe_window *window,
                  aloe_pair pair, int dy, int dx)
{
    uint64_t sad = 0;

    if (block->above_avail) {
        for (int row = 0; row < ALOE_TEMPLATE_LINES; row++) {
            const uint16_t *line = window->line[7 + row + dy];

            for (int column = 0; column < block->width; column++) {
                int difference = neighbors->above[row][column] - aloe_adjust(pair, line[7 + column + dx]);

                sad += (uint64_t)(difference < 0 ? -difference : difference);
            }
        }
    }
    if (block->left_avail) {
        for (int column = 0; column < ALOE_TEMPLATE_LINES; column++) {
            const uint16_t *line = window->line[18 + 7 + column + dx];

            for (int row = 0; row < block->height; row++) {
                int difference = neighbors->left[column][row] - aloe_adjust(pair, line[7 + row + dy]);

                sad += (uint64_t)(difference < 0 ? -difference : difference);
            }
        }
    }
    return sad;
}

void aloe_search(const aloe_block *block, const aloe_neighbors *neighbors, const aloe_window *window,
                 aloe_result *result)
{
    aloe_pair pair = result->pair[ALOE_LUMA];
    int centre_y = 0;
    int centre_x = 0;

    result->dy = 0;
    result->dx = 0;
    result->best_sad = 0;
    result->centre_ties = 0;
    result->index_ties = 0;
    result->searched = block->tm_on && (block->above_avail || block->left_avail);
    if (!result->searched)
        return;

    for (int step = 4; step >= 1; step /= 2) {
        uint64_t sad[9];
        int best;
        int ties = 0;

        /* Evaluate nine lanes */
        for (int lane = 0; lane < 9; lane++) {
            int dy = centre_y + (lane / 3 - 1) * step;
            int dx = centre_x + (lane % 3 - 1) * step;

            sad[lane] = aloe_sad(block, neighbors, window, pair, dy, dx);
        }

        /* Pick the new centre */
        best = aloe_pick_lane(sad);
        for (int lane = 0; lane < 9; lane++)
            if (lane != best && sad[lane] == sad[best])
                ties++;
        if (ties && best == 4)
            result->centre_ties++;
        else if (ties)
            result->index_ties++;
        centre_y += (best / 3 - 1) * step;
        centre_x += (best % 3 - 1) * step;
        result->best_sad = sad[best];
    }
    result->dy = centre_y;
    result->dx = centre_x;
}

/* Block function */

void aloe_refine(const aloe_block *block, const aloe_beat *nbr_beats, const aloe_beat *win_beats,
                 aloe_result *result)
{
    aloe_neighbors neighbors;
    aloe_window window;
    uint32_t mvy;
    uint32_t mvx;

    memset(result, 0, sizeof(*result));
    aloe_unpack_neighbors(block, nbr_beats, &neighbors);
    aloe_unpack_window(block, win_beats, &window);
    aloe_fit(block, &neighbors, &window, result);
    aloe_search(block, &neighbors, &window, result);

    mvy = (uint32_t)(block->mvy + result->dy) & 0xffff;
    mvx = (uint32_t)(block->mvx + result->dx) & 0xffff;
    result->mv_word = (mvy << 16) | mvx;
}

void aloe_apply(const aloe_block *block, const aloe_result *result, const aloe_prediction *in,
                aloe_prediction *out, aloe_apply_stats *stats)
{
    int luma = block->width * block->height;
    int total = luma + luma / 2;

    for (int index = 0; index < total; index++) {
        int position;
        aloe_pair pair = result->pair[prediction_component(block, index, &position)];
        int16_t sample = get_prediction(in, block, index);
        int64_t wide = aloe_shift_right((int64_t)pair.scale * sample, 6) + pair.offset;

        set_prediction(out, block, index, aloe_apply_sample(pair, sample));
        if (stats && wide < INT16_MIN)
            stats->saturated_low++;
        if (stats && wide > INT16_MAX)
            stats->saturated_high++;
    }
}

int aloe_process_prediction(const aloe_block *block, const aloe_result *result, const aloe_beat *in_beats,
                            aloe_beat *out_beats, aloe_apply_stats *stats)
{
    aloe_prediction in;
    aloe_prediction out;

    aloe_unpack_prediction(block, in_beats, &in);
    memset(&out, 0, sizeof(out));
    aloe_apply(block, result, &in, &out, stats);
    return aloe_pack_prediction(block, &out, out_beats);
}
