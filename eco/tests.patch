--- a/model/check_model.py
+++ b/model/check_model.py
@@ -99,6 +99,13 @@
     check("range edge at the top", (high_end["range_edge"], high_end["conf"], high_end["low_texture"],
                                     high_end["depth"]), (1, 0, 1, 64 * (h - model.NSHIFT + 1)))
 
+    # Partial windows keep every field but the confidence
+    whole = fields_of(costs_around(10, 140, 100, 160))
+    partial = model.estimate_fields(costs_around(10, 140, 100, 160), 1000, True)
+    check("partial window confidence", (partial["conf"], partial["conf_raw"], partial["partial"]), (0, whole["conf"], 1))
+    check("partial window fields", {k: v for k, v in partial.items() if k not in ("conf", "partial")},
+          {k: v for k, v in whole.items() if k not in ("conf", "partial")})
+
     # Confidence limits
     check("confidence 256 saturates", fields_of(costs_around(10, 50, 0, 50), noise=0)["conf"], 255)
     check("confidence below 256", fields_of(costs_around(10, 50, 0, 50), noise=1)["conf"], 253)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -61,6 +61,7 @@
 def write_tile_case(name, rows, note):
     """rows: list of (left, right, config) with config (noise, texture_min) or None."""
     beats, configs, estimates = [], [], []
+    cleared = 0
     noise, texture_min = model.NOISE_DEFAULT, model.TEXTURE_MIN_DEFAULT
     for left, right, config in rows:
         if config is not None:
@@ -73,7 +74,9 @@
                 if config is not None:
                     word |= 1 << 21
             beats.append(word)
-        estimates += model.tile_row(left, right, noise, texture_min)
+        fields = model.tile_row_fields(left, right, noise, texture_min)
+        estimates += [model.pack_estimate(f) for f in fields]
+        cleared += sum(1 for f in fields if f["partial"] and not f["low_texture"] and f["conf_raw"])
 
     folder = case_folder(name)
     write_hex(os.path.join(folder, "sizes.hex"), [len(beats), len(estimates), len(configs)], 8)
@@ -82,6 +85,11 @@
     write_hex(os.path.join(folder, "estimates.hex"), estimates, 8)
     SUMMARY.append((name, len(beats), len(estimates), len(configs), note))
     print("%-16s %6d beats %6d estimates %3d configurations" % (name, len(beats), len(estimates), len(configs)))
+
+    # Partial windows that the confidence rule clears
+    print("  %d partial windows with raw confidence above 0" % cleared)
+    if not cleared:
+        sys.exit("%s: no partial window has a raw confidence above 0" % name)
     return estimates
 
 
@@ -259,7 +267,10 @@
 pass of ``top_edges``, and the margins of every flowing commit. It also checks
 the window count of every group in ``top_lengths`` and ``top_one_window``, and
 the rule that each group of ``top_malformed`` breaks, so that these cases keep
-their purpose at another ``NSHIFT``.
+their purpose at another ``NSHIFT``. Every tile case must hold partial windows
+whose raw confidence is above 0, so that the confidence rule for partial
+windows is exercised, and at least 16 one-window groups of
+``top_one_window`` must take weight from the vertical state.
 
 Every file holds one value a line in lowercase hexadecimal without a prefix,
 ready for ``$readmemh``. Each case has a ``sizes.hex`` whose three lines give
@@ -282,8 +293,11 @@
                            order
 =================  ======  ==================================================
 
-Rows before the first ``cfg_apply`` use the defaults. A case without
-configurations holds the single line ``00400040`` and a count of 0.
+A window with ``partial`` set has a confidence of 0 in ``est_data``, as a
+range-edge or low-texture window has. Its depth, texture class and flags are
+those of any other window. Rows before the first ``cfg_apply`` use the
+defaults. A case without configurations holds the single line ``00400040``
+and a count of 0.
 
 Top cases
 ---------
@@ -328,6 +342,9 @@
 pattern of ``TVALID`` and ``TREADY`` can be used where no flowing commit is
 pending.
 
+A partial window carries no weight, so every word of a group whose windows
+are all partial has ``zero_weight`` set where the vertical pass starts fresh.
+
 Cases
 -----
 """
@@ -441,6 +458,12 @@
     write_hex(os.path.join(folder, "estimates.hex"), [d | l << 64 | u << 65 for d, l, u in outputs], 17)
     SUMMARY.append((name, len(stream), len(outputs), len(commits), note))
 
+    # Words of each group
+    position = 0
+    for group in trace["groups"]:
+        group["words"] = [word for word, _, _ in outputs[position:position + 8 * group["windows"]]]
+        position += 8 * group["windows"]
+
     kept = [g for g in trace["groups"] if g["windows"]]
     print("%-16s %6d beats %6d words %3d commits, %d groups with windows, %d dropped"
           % (name, len(stream), len(outputs), len(commits), len(kept), len(trace["groups"]) - len(kept)))
@@ -552,12 +575,32 @@
 
 def top_one_window():
     rng = np.random.default_rng(204)
+    shortest = model.cmin()
+    whole = (model.NSHIFT + 6) // 8 - model.first_window()
+    windows = [whole + 1 if index % 8 == 1 else 1 for index in range(40)]
+
+    # Keep one shift for all rows of a group and move it slowly from group to
+    # group. Only a longer group's last window has weight, and the vertical
+    # pass must carry it through the one-window groups behind it.
     stream = []
-    for index in range(40):
-        stream += textured_group(rng, model.cmin(), tuser=index == 0, low=-4.0, high=4.0)
+    for index, count in enumerate(windows):
+        length = 8 * (count + 1 + model.first_window())
+        shift = 2.0 * np.sin(index / 5.0)
+        rows = [scene_pair(rng, length, shift + rng.uniform(-0.1, 0.1)) for _ in range(model.ROWS)]
+        stream += pack_group(rows, tuser=index == 0)
     trace = write_top_case("top_one_window", stream, [],
-                           "forty one-window groups of %d beats in one frame" % model.cmin())
-    check_windows("top_one_window", trace, [1] * 40)
+                           "forty groups of %d beats in one frame, the second and every eighth after it "
+                           "of %d" % (shortest, 8 * (windows[1] + 1 + model.first_window())))
+    check_windows("top_one_window", trace, windows)
+
+    # Weight in the vertical state of the one-window groups
+    carried = 0
+    for group in trace["groups"][2:]:
+        if group["windows"] == 1:
+            carried += not any(model.unpack_output(word)["zero_weight"] for word in group["words"])
+    print("  %d one-window groups carry weight in the vertical state" % carried)
+    if carried < 16:
+        sys.exit("top_one_window: too few one-window groups carry weight")
 
 
 def top_vertical():
--- a/model/pdaf_model.py
+++ b/model/pdaf_model.py
@@ -88,10 +88,12 @@
         offset = ((quotient + 1) >> 1) * (1 if num >= 0 else -1)
         conf_raw = min(255, (256 * sharp) // (sharp + b + noise))
 
-    conf = 0 if low_texture else conf_raw
+    # Confidence 0 for low-texture and partial windows
+    conf = 0 if low_texture or partial else conf_raw
     return {
         "depth": 64 * (half_range() - dmin) - offset,
         "conf": conf,
+        "conf_raw": conf_raw,
         "texture_class": tex.bit_length(),
         "range_edge": int(range_edge),
         "low_texture": int(low_texture),
--- a/tb/pdaf_tile_tb.sv
+++ b/tb/pdaf_tile_tb.sv
@@ -166,7 +166,7 @@
     int row_beat;
     int windows;
     int applied;
-    case_dir = {"tests/cases/", name};
+    case_dir = {"build/eco/src/tests/cases/", name};
     sizes[0] = 'x;
     $readmemh({case_dir, "/sizes.hex"}, sizes);
     if ($isunknown(sizes[0]) || $isunknown(sizes[1]) || $isunknown(sizes[2])) begin
@@ -249,6 +249,7 @@
     if (latency < latency_min) latency_min = latency;
     if (latency > latency_max) latency_max = latency;
     if (latency != LATENCY) fail($sformatf("window %0d: latency %0d cycles, expected %0d", window, latency, LATENCY));
+    if (est_data[26] && est_data[19:12] != 8'd0) fail($sformatf("window %0d: partial window with confidence %0d, must be 0", window, est_data[19:12]));
     if (est_data !== estimates[window]) fail($sformatf("window %0d: est_data %08h, expected %08h", window, est_data, estimates[window]));
     checked++;
   endtask
--- a/tb/pdaf_top_tb.sv
+++ b/tb/pdaf_top_tb.sv
@@ -271,7 +271,7 @@
     string folder;
     case_name = name;
     whole_words = MAX_WORDS;
-    folder = {"tests/cases/", name};
+    folder = {"build/eco/src/tests/cases/", name};
     sizes[0] = 'x;
     $readmemh({folder, "/sizes.hex"}, sizes);
     if ($isunknown(sizes[0]) || $isunknown(sizes[1]) || $isunknown(sizes[2])) begin
@@ -377,6 +377,20 @@
     return word;
   endfunction
 
+  // A group of partial windows carries no weight, so its words must show
+  // zero weight wherever the vertical pass starts fresh
+  bit partial_group [0:MAX_GROUPS-1];
+
+  task automatic check_partial_group(input logic [65:0] word, input int index);
+    int group;
+    group = group_of_word[index];
+    if (index == group_first_word[group]) partial_group[group] = word[26];
+    if (partial_group[group] && word[28] && (word[27] !== 1'b1 || word[23:16] !== 8'd0 || word[15:0] !== 16'd0)) begin
+      fail($sformatf("%s word %0d (group %0d): fresh start in a group of partial windows with confidence %0d, depth %0d, zero_weight %b",
+                     case_name, index, group, word[23:16], $signed(word[15:0]), word[27]));
+    end
+  endtask
+
   always @(negedge clk_core) begin
     logic [65:0] word;
     bit ready;
@@ -444,6 +458,7 @@
                          expected_word(next_word)[65], expected_word(next_word)[64], expected_word(next_word)[63:0],
                          (next_word >= whole_words) ? " in TUSER, TLAST, bits 63:48, 42:32 and 30:29" : ""));
         end
+        if (next_word < words_limit) check_partial_group(word, next_word);
         next_word++;
         words_checked++;
         held = 1'b0;
