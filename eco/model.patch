--- a/model/README.rst
+++ b/model/README.rst
@@ -55,6 +55,9 @@
 
 Every case writes SHOTS, WINDOW, THRESHOLD, every TAP and all 64 WALK
 entries, so that no case depends on the reset values or on an earlier case.
+The cases of release 1.1 (dark, dark_min, ceiling and review) also write
+THRESHOLD_MIN. The earlier cases leave it at its reset value of 0, and their
+files are the same as in release 1.0.1.
 
 Cases
 -----
@@ -136,6 +139,44 @@
        below and at A = 256, a flat top exactly on the noise floor (not
        reported) and a ladder of amplitude classes on channel 3.
      - DR-10
+   * - dark
+     - 4
+     - 2
+     - 40
+     - A single tap of 1 and M = 0. Channels 0 and 1 are dark (S = 0):
+       channel 0 has eight one-LSB steps and an echo that only EXTRA_PEAKS
+       counts, channel 1 an echo and, after bin 420, two steps and bins
+       16 M and 16 M + 1 above F for the M of dark_min. Channel 2 has
+       K S / 16 = 12 and channel 3 K S / 16 = 60, with bins either side of
+       both heights. EXTRA_PEAKS ends at 2.
+     -
+   * - dark_min
+     - 4
+     - 2
+     - 14
+     - The shots and writes of dark with M = 3. The steps and the bins up to
+       16 M above F are held back, and on channel 3, where K S / 16 is the
+       larger height, only the bins above it are reported.
+     -
+   * - ceiling
+     - 4
+     - 1
+     - 5
+     - Taps 1, 127, 127 and so on, M = 0xFFFF. A box of raised bins puts a
+       peak exactly 1,048,560 (not reported) or 1,048,561 (reported) above
+       F on records of code 0, 8 and 60. Further echoes 508,000 (held back)
+       and 1,270,000 above F, and the largest that codes 0 and 60 allow.
+     -
+   * - review
+     - 256
+     - 1
+     - 5
+     - Taps 64, 127, 64 with side taps of 1, WINDOW = 3 and M = 0x275E. A
+       dark channel at code 8 with an echo of three bins at code 255, which
+       peaks 16,124,160 above F with side lobes of 126,464, a weaker echo,
+       a plateau echo, and two faint echoes 155,040 and 163,200 above F.
+       The side lobes and the first faint echo are held back.
+     - ECO-1
 
 Limits of the echo path
 -----------------------
--- a/model/fwp_model.py
+++ b/model/fwp_model.py
@@ -9,6 +9,7 @@
 REG_SHOTS = 0x01
 REG_WINDOW = 0x02
 REG_THRESHOLD = 0x03
+REG_THRESHOLD_MIN = 0x05
 REG_TAP = 0x20
 REG_WALK = 0x40
 WALK_ENTRIES = 64
@@ -38,6 +39,7 @@
         self.shots_register = 3
         self.window_register = 0
         self.threshold = 0x30
+        self.threshold_min = 0
         self.taps = [0] * taps_count
         self.walk = [0] * WALK_ENTRIES
 
@@ -49,6 +51,8 @@
             self.window_register = data & 0x3
         elif address == REG_THRESHOLD:
             self.threshold = data & 0xFF
+        elif address == REG_THRESHOLD_MIN:
+            self.threshold_min = data
         elif REG_TAP <= address < REG_TAP + self.taps_count:
             self.taps[address - REG_TAP] = signed8(data)
         elif REG_WALK <= address < REG_WALK + WALK_ENTRIES:
@@ -99,8 +103,8 @@
     return level, spread >> shift
 
 
-def threshold(level, spread, k):
-    return level + ((k * spread) >> 4)
+def threshold(level, spread, k, minimum=0):
+    return level + max((k * spread) >> 4, 16 * minimum)
 
 
 def is_peak(y, n, limit):
@@ -202,7 +206,7 @@
         self.bins = bins
         self.y = matched_filter(bins, config.taps)
         self.level, self.spread = noise_floor(self.y, taps_count, config.window)
-        self.threshold = threshold(self.level, self.spread, config.threshold)
+        self.threshold = threshold(self.level, self.spread, config.threshold, config.threshold_min)
         self.peaks = find_peaks(self.y, taps_count, config.window, self.threshold)
         self.extra = max(0, len(self.peaks) - ECHOES)
         self.echoes = []
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -13,7 +13,7 @@
 
 
 class Case:
-    def __init__(self, name, taps_count, shots, frames, window_register, threshold, taps, walk):
+    def __init__(self, name, taps_count, shots, frames, window_register, threshold, taps, walk, minimum=None):
         self.name = name
         self.taps_count = taps_count
         self.config = model.Config(taps_count)
@@ -21,6 +21,8 @@
         self.write(model.REG_SHOTS, shots - 1)
         self.write(model.REG_WINDOW, window_register)
         self.write(model.REG_THRESHOLD, threshold)
+        if minimum is not None:
+            self.write(model.REG_THRESHOLD_MIN, minimum)
         for k, tap in enumerate(taps):
             self.write(model.REG_TAP + k, tap)
         for i, entry in enumerate(walk):
@@ -467,6 +469,179 @@
     return case
 
 
+DARK_MIN = 3
+CEILING = 0xFFFF
+REVIEW_MIN = 0x275E
+REVIEW_TAPS = [1, 0, 1, 0, 64, 127, 64, 0, 1, 0, 1, 0]
+
+
+def first_frame_peaks(case, channel, minimum):
+    config = model.Config(case.taps_count)
+    for address, data in case.writes:
+        config.write(address, data)
+    config.write(model.REG_THRESHOLD_MIN, minimum)
+    shots = [case.patterns[i % len(case.patterns)] for i in range(config.shots)]
+    return model.ChannelResult(channel, model.accumulate(shots)[channel], config).peaks
+
+
+def make_dark_case(taps_count, name, minimum):
+    # one tap of 1, so the filtered bins are the sums over the four shots
+    taps = [1] + [0] * (taps_count - 1)
+    case = Case(name, taps_count, 4, 2, 0, 0x30, taps, random_walk_table(63), minimum)
+    first = taps_count - 1
+    start = case.search_start
+    floors = (32, 32, 80, 120)
+    swings = (0, 0, 5, 22)
+    sums = [[floors[channel]] * BINS for channel in range(CHANNELS)]
+    levels = []
+    for channel in range(CHANNELS):
+        for n in range(first, start):
+            sums[channel][n] += swings[channel] * (n % 2)
+        y = model.matched_filter(sums[channel], taps)
+        level, _ = model.noise_floor(y, taps_count, case.window)
+        for n in range(start, BINS):
+            sums[channel][n] = level
+        levels.append(level)
+
+    def put(channel, at, heights):
+        for i, height in enumerate(heights):
+            sums[channel][at + i] = levels[channel] + height
+
+    # eight one-LSB steps ahead of the echo
+    for i in range(8):
+        put(0, start + 10 + 12 * i, [1])
+    put(0, start + 200, [200, 600, 350])
+
+    # steps late in the record, on and just above 16 M
+    put(1, start + 40, [150, 500, 900, 400])
+    put(1, 430, [1])
+    put(1, 445, [1])
+    put(1, 460, [16 * DARK_MIN])
+    put(1, 475, [16 * DARK_MIN + 1])
+
+    # K S / 16 of 12, below 16 M
+    put(2, start + 30, [12])
+    put(2, start + 60, [13])
+    put(2, start + 90, [40])
+    put(2, start + 120, [16 * DARK_MIN])
+    put(2, start + 150, [16 * DARK_MIN + 1])
+    put(2, start + 250, [300, 900, 900, 500])
+
+    # K S / 16 of 60, above 16 M
+    put(3, start + 50, [16 * DARK_MIN + 1])
+    put(3, start + 100, [60])
+    put(3, start + 150, [61])
+    put(3, start + 300, [300, 800, 500])
+    case.patterns = spread(sums, 4)
+    case.run()
+    channels = case.result.frames[0]
+    check([result.spread for result in channels] == [0, 0, 4, 20], f"{name} spreads")
+    check([result.level for result in channels] == levels, f"{name} floors")
+    return case
+
+
+def make_dark(taps_count):
+    case = make_dark_case(taps_count, "dark", 0)
+    for frame in range(2):
+        counts = [len(peaks_of(case, frame, channel)) for channel in range(CHANNELS)]
+        check(counts == [9, 5, 5, 2], f"dark frame {frame} peaks {counts}")
+    check(case.result.extra_peaks == 2, "dark echo beyond the eighth step")
+    return case
+
+
+def make_dark_min(taps_count):
+    case = make_dark_case(taps_count, "dark_min", DARK_MIN)
+    plain = make_dark_case(taps_count, "dark", 0)
+    changed = [i for i, (write, other) in enumerate(zip(case.writes, plain.writes)) if write != other]
+    check(len(case.writes) == len(plain.writes) and changed == [3], "dark_min writes")
+    check(case.patterns == plain.patterns, "dark_min shots")
+    for frame in range(2):
+        counts = [len(peaks_of(case, frame, channel)) for channel in range(CHANNELS)]
+        check(counts == [1, 2, 2, 2], f"dark_min frame {frame} peaks {counts}")
+        for channel in range(CHANNELS):
+            check(set(peaks_of(case, frame, channel)) <= set(peaks_of(plain, frame, channel)),
+                  f"dark_min channel {channel} holds no new peak")
+    check(case.result.extra_peaks == 0, "dark_min extra peaks")
+    return case
+
+
+def make_ceiling(taps_count):
+    # through the taps 1, 127, 127 ..., a box of T-1 raised bins just before
+    # bin n and a rise r on bin n itself put bin n at F + r + 127 x the box,
+    # so a peak lands on any height to the LSB
+    length = taps_count - 1
+    taps = [1] + [127] * length
+    case = Case("ceiling", taps_count, 4, 1, 0, 0x30, taps, random_walk_table(63), CEILING)
+    start = case.search_start
+    floors = (32, 32, 0, 240)
+    sums = [[floors[channel]] * BINS for channel in range(CHANNELS)]
+    tops = [[] for _ in range(CHANNELS)]
+
+    def box(channel, at, total, rise):
+        share, rest = divmod(total, length)
+        for i in range(length):
+            sums[channel][at + i] += share + (1 if i < rest else 0)
+        sums[channel][at + length] += rise
+        tops[channel].append((at + length, 127 * total + rise))
+
+    limit = 16 * CEILING
+    box(0, start + 20, limit // 127, limit % 127)
+    box(0, start + 120, limit // 127, limit % 127 + 1)
+    box(1, start + 30, 4000, 0)
+    box(1, start + 130, 10000, 0)
+    box(2, start + 40, limit // 127, limit % 127 + 1)
+    box(2, start + 140, 1020 * length, 0)
+    box(3, start + 50, limit // 127, limit % 127)
+    box(3, start + 150, (1020 - 240) * length, 0)
+    case.patterns = spread(sums, 4)
+    case.run()
+    for channel in range(CHANNELS):
+        result = case.result.frames[0][channel]
+        check(result.spread == 0 and result.threshold == result.level + limit, f"ceiling threshold channel {channel}")
+        for n, height in tops[channel]:
+            check(result.y[n] == result.level + height, f"ceiling channel {channel} bin {n}")
+        above = [n for n, height in tops[channel] if height > limit]
+        check(result.peaks == above, f"ceiling channel {channel} peaks {result.peaks}")
+        check(first_frame_peaks(case, channel, 0) == [n for n, _ in tops[channel]], f"ceiling channel {channel} at M = 0")
+    return case
+
+
+def make_review(taps_count):
+    taps = REVIEW_TAPS + [0] * (taps_count - len(REVIEW_TAPS))
+    case = Case("review", taps_count, 256, 1, 3, 0xC0, taps, random_walk_table(256), REVIEW_MIN)
+    scale = 32
+    sums = [[code * 256 // scale] * BINS for code in (8, 8, 20, 8)]
+
+    def echo(channel, at, width, code):
+        for i in range(width):
+            sums[channel][at + i] = code * 256 // scale
+
+    def rise(channel, at, width, amount):
+        for i in range(width):
+            sums[channel][at + i] += amount // scale
+
+    # full-scale echoes, a plateau and two faint echoes either side of 16 M
+    echo(0, 200, 3, 255)
+    echo(1, 150, 3, 255)
+    echo(1, 350, 3, 40)
+    echo(2, 300, 4, 200)
+    rise(3, 180, 3, 608)
+    rise(3, 380, 3, 640)
+    case.patterns = spread(sums, 8)
+    case.run()
+    channels = case.result.frames[0]
+    floor = channels[0].level
+    check(channels[0].spread == 0 and floor == 2048 * sum(taps), "review floor")
+    lobes = [channels[0].y[n] - floor for n in model.find_peaks(channels[0].y, taps_count, case.window, floor)]
+    check(lobes == [126464, 16124160, 126464], f"review side lobes {lobes}")
+    counts = [len(result.peaks) for result in channels]
+    check(counts == [1, 2, 1, 1], f"review peaks {counts}")
+    check(channels[2].echoes[0].plateau == 1, "review plateau")
+    plain = [len(first_frame_peaks(case, channel, 0)) for channel in range(CHANNELS)]
+    check(plain == [3, 6, 1, 6], f"review peaks at M = 0 {plain}")
+    return case
+
+
 BUILDERS = (
     make_virus,
     make_basic,
@@ -475,6 +650,10 @@
     make_peaks,
     make_window,
     make_extreme,
+    make_dark,
+    make_dark_min,
+    make_ceiling,
+    make_review,
 )
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -68,6 +68,13 @@
         self.assertEqual(model.threshold(100, 16, 0xFF), 355)
         self.assertEqual(model.threshold(-100, 50, 0x00), -100)
 
+    def test_threshold_minimum(self):
+        self.assertEqual(model.threshold(100, 7, 0x18, 0), 110)
+        self.assertEqual(model.threshold(100, 7, 0x18, 1), 116)
+        self.assertEqual(model.threshold(100, 16, 0xFF, 15), 355)
+        self.assertEqual(model.threshold(100, 16, 0xFF, 16), 356)
+        self.assertEqual(model.threshold(-100, 50, 0x00, 0xFFFF), 1048460)
+
 
 class Refinement(unittest.TestCase):
     def test_offset_truncates_towards_zero(self):
@@ -123,6 +130,9 @@
         self.assertEqual(config.window, 32)
         config.write(model.REG_THRESHOLD, 0x1FF)
         self.assertEqual(config.threshold, 0xFF)
+        self.assertEqual(config.threshold_min, 0)
+        config.write(model.REG_THRESHOLD_MIN, 0x1ABCD)
+        self.assertEqual(config.threshold_min, 0xABCD)
         config.write(model.REG_TAP + 5, 0xFF80)
         config.write(model.REG_TAP + 16, 0x0011)
         self.assertEqual(config.taps[5], -128)
@@ -147,6 +157,45 @@
         self.assertEqual(run.records, [0x0302000000120DEF])
         self.assertEqual(run.frame, 4)
 
+    def test_minimum_height(self):
+        # F is 100, the echo peaks 300 above it and channel 2 has a one-LSB step;
+        # M = 18 holds back the step alone and M = 19 the echo as well
+        config = model.Config(12)
+        config.taps[0] = 1
+        config.threshold = 0x10
+        config.walk[0] = 5
+        bins = [[100] * BINS for _ in range(model.CHANNELS)]
+        bins[1][60:63] = [100, 400, 250]
+        bins[2][80:83] = [100, 101, 100]
+        run = model.Run(config)
+        run.frame_done(bins)
+        self.assertEqual(len(run.records), 2)
+        config.write(model.REG_THRESHOLD_MIN, 18)
+        run = model.Run(config)
+        run.frame = 3
+        run.frame_done(bins)
+        self.assertEqual(run.records, [0x0302000000120DEF])
+        config.write(model.REG_THRESHOLD_MIN, 19)
+        run = model.Run(config)
+        run.frame_done(bins)
+        self.assertEqual(run.records, [])
+
+    def test_side_lobes_held_back(self):
+        # 256 shots of code 8 with a three-bin echo at code 255: the echo peaks
+        # 16,124,160 above F on bin 206 and its side lobes 126,464 above F
+        config = model.Config(12)
+        config.taps = [1, 0, 1, 0, 64, 127, 64, 0, 1, 0, 1, 0]
+        bins = [[2048] * BINS for _ in range(model.CHANNELS)]
+        bins[0][200:203] = [65280] * 3
+        run = model.Run(config)
+        run.frame_done(bins)
+        self.assertEqual(run.frames[0][0].peaks, [202, 206, 210])
+        config.write(model.REG_THRESHOLD_MIN, 0x275E)
+        run = model.Run(config)
+        run.frame_done(bins)
+        self.assertEqual(run.frames[0][0].threshold - run.frames[0][0].level, 161248)
+        self.assertEqual(run.records, [model.pack_record(12832, 1007760, 47, 0, 0, 0, 0, 0)])
+
     def test_extra_peaks_saturate(self):
         config = model.Config(12)
         config.taps[0] = 1
