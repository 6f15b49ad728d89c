/* Aloe-LIC reference model */

#ifndef ALOE_LIC_MODEL_H
#define ALOE_LIC_MODEL_H

#include <stdint.h>

#define ALOE_MAX_SIZE 32
#define ALOE_TEMPLATE_LINES 4
#define ALOE_WINDOW_LINES 40
#define ALOE_LINE_SAMPLES (ALOE_MAX_SIZE + 14)
#define ALOE_MAX_NBR_BEATS 40
#define ALOE_MAX_WIN_BEATS 224
#define ALOE_MAX_PRED_BEATS 192

#define ALOE_SCALE_ONE 64
#define ALOE_SCALE_MIN (-512)
#define ALOE_SCALE_MAX 511

enum { ALOE_LUMA = 0, ALOE_CB = 1, ALOE_CR = 2 };

/* 128-bit beat, word[0] is bits 63:0 */
typedef struct {
    uint64_t word[2];
} aloe_beat;

typedef struct {
    int pic_lic_enable;
    int pic_tm_enable;
    unsigned slice_y0;
    int lic_enable;
    int tm_enable;
} aloe_settings;

typedef struct {
    unsigned x;
    unsigned y;
    int width;
    int height;
    int mvx;
    int mvy;
    int lic_on;
    int tm_on;
    int above_avail;
    int left_avail;
} aloe_block;

/* Current picture template, as the neighbor packet carries it */
typedef struct {
    uint16_t above[ALOE_TEMPLATE_LINES][ALOE_MAX_SIZE];
    uint16_t left[ALOE_TEMPLATE_LINES][ALOE_MAX_SIZE];
    uint16_t chroma_row[2][ALOE_MAX_SIZE / 2];
    uint16_t chroma_column[2][ALOE_MAX_SIZE / 2];
} aloe_neighbors;

/* Reference window lines 0..39 */
typedef struct {
    uint16_t line[ALOE_WINDOW_LINES][ALOE_LINE_SAMPLES];
} aloe_window;

typedef struct {
    int16_t luma[ALOE_MAX_SIZE * ALOE_MAX_SIZE];
    int16_t chroma[2][(ALOE_MAX_SIZE / 2) * (ALOE_MAX_SIZE / 2)];
} aloe_prediction;

typedef struct {
    int scale;
    int offset;
} aloe_pair;

typedef struct {
    int samples;
    int64_t sum_x;
    int64_t sum_y;
    int64_t sum_xy;
    int64_t sum_xx;
    int64_t num;
    int64_t den;
} aloe_fit_sums;

typedef struct {
    aloe_pair pair[3];
    aloe_fit_sums sums[3];
    int searched;
    int dy;
    int dx;
    uint64_t best_sad;
    int centre_ties;
    int index_ties;
    uint32_t mv_word;
} aloe_result;

typedef struct {
    int saturated_low;
    int saturated_high;
} aloe_apply_stats;

/* Command stream */
void aloe_reset(aloe_settings *settings);
int aloe_command(aloe_settings *settings, uint64_t word, aloe_block *block);
uint64_t aloe_block_word(unsigned x, unsigned y, int wlog_field, int hlog_field, int mvx, int mvy);
int aloe_size_log(int field);

/* Packet sizes and layout */
int aloe_nbr_words(int width, int height);
int aloe_nbr_beats(int width, int height);
int aloe_win_words(int width, int height);
int aloe_win_beats(int width, int height);
int aloe_pred_beats(int width, int height);
int aloe_window_line_samples(int width, int height, int line);

int aloe_pack_neighbors(const aloe_block *block, const aloe_neighbors *neighbors, aloe_beat *beats);
void aloe_unpack_neighbors(const aloe_block *block, const aloe_beat *beats, aloe_neighbors *neighbors);
int aloe_pack_window(const aloe_block *block, const aloe_window *window, aloe_beat *beats);
void aloe_unpack_window(const aloe_block *block, const aloe_beat *beats, aloe_window *window);
int aloe_pack_prediction(const aloe_block *block, const aloe_prediction *prediction, aloe_beat *beats);
void aloe_unpack_prediction(const aloe_block *block, const aloe_beat *beats, aloe_prediction *prediction);

/* Arithmetic */
int64_t aloe_shift_right(int64_t value, int shift);
int64_t aloe_divide_toward_zero(int64_t numerator, int64_t denominator);
aloe_pair aloe_fit_samples(const uint16_t *reference, const uint16_t *current, int count, int lic_on,
                           aloe_fit_sums *sums);
int aloe_adjust(aloe_pair pair, int sample);
int16_t aloe_apply_sample(aloe_pair pair, int16_t sample);
int aloe_pick_lane(const uint64_t sad[9]);

/* Block function */
void aloe_fit(const aloe_block *block, const aloe_neighbors *neighbors, const aloe_window *window,
              aloe_result *result);
uint64_t aloe_sad(const aloe_block *block, const aloe_neighbors *neighbors, const aloe_window *window,
                  aloe_pair pair, int dy, int dx);
void aloe_search(const aloe_block *block, const aloe_neighbors *neighbors, const aloe_window *window,
                 aloe_result *result);
void aloe_refine(const aloe_block *block, const aloe_beat *nbr_beats, const aloe_beat *win_beats,
                 aloe_result *result);
void aloe_apply(const aloe_block *block, const aloe_result *result, const aloe_prediction *in,
                aloe_prediction *out, aloe_apply_stats *stats);
int aloe_process_prediction(const aloe_block *block, const aloe_result *result, const aloe_beat *in_beats,
                            aloe_beat *out_beats, aloe_apply_stats *stats);

#endif
