Clamp case set and clamp counts in the case generator
--- a/model/gen_cases.c
+++ b/model/gen_cases.c
@@ -307,6 +307,10 @@
     unsigned last_slice_y0;
     int scale_low;
     int scale_high;
+    int offset_clamped[2][3];
+    int search_changed[2];
+    int vector_changed[2];
+    int apply_changed[2][3];
 } coverage;
 
 typedef struct {
@@ -422,6 +426,66 @@
     seen->last_slice_y0 = settings->slice_y0;
 }
 
+/* Offset before the clamp, as release 1.0 computed it */
+static int64_t unclamped_offset(const aloe_fit_sums *sums, int scale)
+{
+    int shift = 0;
+
+    while ((1 << shift) < sums->samples)
+        shift++;
+    return aloe_shift_right(sums->sum_y - aloe_shift_right((int64_t)scale * sums->sum_x, 6), shift);
+}
+
+static int planes_differ(const aloe_block *block, const aloe_prediction *a, const aloe_prediction *b, int component)
+{
+    int chroma_samples = (block->width / 2) * (block->height / 2);
+
+    if (component == ALOE_LUMA)
+        return memcmp(a->luma, b->luma, sizeof(a->luma[0]) * (size_t)(block->width * block->height)) != 0;
+    return memcmp(a->chroma[component - ALOE_CB], b->chroma[component - ALOE_CB],
+                  sizeof(a->chroma[0][0]) * (size_t)chroma_samples) != 0;
+}
+
+/* Count the fits that the clamp changes, and whether the search and apply see it */
+static void record_clamp(case_set *set, const aloe_block *block, const aloe_neighbors *neighbors,
+                         const aloe_window *window, const aloe_result *result, const aloe_prediction *prediction)
+{
+    coverage *seen = &set->seen;
+    aloe_result unclamped = *result;
+    aloe_prediction clamped_out;
+    aloe_prediction unclamped_out;
+
+    if (!block->lic_on)
+        return;
+
+    /* Rerun search and apply with the offsets before the clamp */
+    for (int component = 0; component < 3; component++)
+        if (result->sums[component].samples != 0)
+            unclamped.pair[component].offset =
+                (int)unclamped_offset(&result->sums[component], result->pair[component].scale);
+    aloe_search(block, neighbors, window, &unclamped);
+    memset(&clamped_out, 0, sizeof(clamped_out));
+    memset(&unclamped_out, 0, sizeof(unclamped_out));
+    aloe_apply(block, result, prediction, &clamped_out, NULL);
+    aloe_apply(block, &unclamped, prediction, &unclamped_out, NULL);
+
+    for (int component = 0; component < 3; component++) {
+        int offset = unclamped.pair[component].offset;
+        int bound;
+
+        if (offset >= ALOE_OFFSET_MIN && offset <= ALOE_OFFSET_MAX)
+            continue;
+        bound = offset > ALOE_OFFSET_MAX;
+        seen->offset_clamped[bound][component]++;
+        seen->apply_changed[bound][component] += planes_differ(block, &clamped_out, &unclamped_out, component);
+        if (component == ALOE_LUMA && result->searched) {
+            seen->search_changed[bound] += unclamped.best_sad != result->best_sad || unclamped.dy != result->dy ||
+                                           unclamped.dx != result->dx;
+            seen->vector_changed[bound] += unclamped.dy != result->dy || unclamped.dx != result->dx;
+        }
+    }
+}
+
 static void add_block(case_set *set, const block_plan *plan)
 {
     uint64_t word = aloe_block_word(plan->x, plan->y, plan->wlog_field, plan->hlog_field, plan->mvx, plan->mvy);
@@ -466,6 +530,7 @@
     set->pred_in_count += pred_beats;
     set->pred_out_count += pred_beats;
     record_block(set, plan, &block, &result, &stats);
+    record_clamp(set, &block, &neighbors, &window, &result, &prediction);
 
     if (verbose)
         printf("  %-8s block %2d %2dx%-2d at (%4u,%4u) lic %d tm %d above %d left %d scale %4d %4d %4d "
@@ -605,6 +670,13 @@
            set->command_count, set->block_count, set->nbr_count, set->win_count, set->pred_in_count);
     printf("  %-8s searched %d, moved %d, true displacement found %d, luma scale %d to %d\n", set->name,
            seen->searched, seen->moved, seen->true_found, seen->scale_low, seen->scale_high);
+    for (int bound = 0; bound < 2; bound++)
+        printf("  %-8s offset clamped to %4d: fits luma %d Cb %d Cr %d; search changed %d (vector %d); "
+               "output changed luma %d Cb %d Cr %d\n",
+               set->name, bound ? ALOE_OFFSET_MAX : ALOE_OFFSET_MIN, seen->offset_clamped[bound][ALOE_LUMA],
+               seen->offset_clamped[bound][ALOE_CB], seen->offset_clamped[bound][ALOE_CR], seen->search_changed[bound],
+               seen->vector_changed[bound], seen->apply_changed[bound][ALOE_LUMA], seen->apply_changed[bound][ALOE_CB],
+               seen->apply_changed[bound][ALOE_CR]);
 }
 
 /* Workload: 32 blocks of 16x16 in raster order, both tools on */
@@ -892,6 +964,60 @@
     goal(set, "searched", set->seen.searched, 5);
 }
 
+/* Clamp: offsets beyond the sample range at both bounds, in every component */
+static void build_clamp(case_set *set)
+{
+    static const struct {
+        int wlog;
+        int hlog;
+        unsigned x;
+        unsigned y;
+    } blocks[] = {
+        { 1, 1, 128, 160 }, { 1, 1, 160, 160 }, { 0, 0, 192, 160 }, { 2, 1, 224, 160 }, { 1, 2, 288, 160 },
+        { 0, 2, 320, 224 }, { 2, 0, 352, 224 }, { 1, 1, 416, 224 }, { 1, 1, 0, 288 },  { 2, 2, 448, 64 },
+    };
+    block_plan plan;
+
+    start_case(set, "clamp", 0x6a09e667f3bcc909ull);
+    add_command(set, PICTURE_WORD(1, 1));
+    add_command(set, SLICE_WORD(64, 1, 1));
+
+    /* Invert brightness for offsets above 511, and triple the contrast for offsets below -512.
+       Luma and Cb take opposite bounds that alternate by block, and Cr changes bound every second block. */
+    for (size_t i = 0; i < sizeof(blocks) / sizeof(blocks[0]); i++) {
+        plan = natural_block(set, blocks[i].wlog, blocks[i].hlog, blocks[i].x, blocks[i].y);
+        plan.contrast = 24;
+        for (int component = 0; component < 3; component++) {
+            int high = component == ALOE_CR ? (int)((i / 2) % 2) : (int)((i + (size_t)component) % 2);
+
+            plan.gain[component] = high ? random_range(&set->source, -80, -40) : random_range(&set->source, 160, 200);
+            plan.bias[component] = random_range(&set->source, -40, 40);
+        }
+        if (i % 4 == 3)
+            plan.prediction = PRED_RANDOM;
+        add_block(set, &plan);
+    }
+
+    summary(set);
+    goal(set, "above template missing", set->seen.above_missing, 1);
+    goal(set, "left template missing", set->seen.left_missing, 1);
+    for (int bound = 0; bound < 2; bound++) {
+        const char *name = bound ? "511" : "-512";
+        char label[64];
+
+        snprintf(label, sizeof(label), "luma %s, refined vector changed", name);
+        goal(set, label, set->seen.vector_changed[bound], 1);
+        snprintf(label, sizeof(label), "luma %s, output changed", name);
+        goal(set, label, set->seen.apply_changed[bound][ALOE_LUMA], 1);
+        snprintf(label, sizeof(label), "Cb %s, output changed", name);
+        goal(set, label, set->seen.apply_changed[bound][ALOE_CB], 1);
+        snprintf(label, sizeof(label), "Cr %s, output changed", name);
+        goal(set, label, set->seen.apply_changed[bound][ALOE_CR], 1);
+        printf("  %-8s %-34s    - (the search uses the luma pair only)\n", set->name,
+               bound ? "chroma 511, search" : "chroma -512, search");
+    }
+}
+
 int main(int argc, char **argv)
 {
     const char *root = NULL;
@@ -916,6 +1042,8 @@
     write_case(root, &current_case);
     build_reset(&current_case);
     write_case(root, &current_case);
+    build_clamp(&current_case);
+    write_case(root, &current_case);
 
     if (missed_goals) {
         printf("GENERATOR FAIL: %d goals missed\n", missed_goals);
