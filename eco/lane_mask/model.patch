--- a/model/pcc_model.py
+++ b/model/pcc_model.py
@@ -23,6 +23,7 @@
 OPCODE_PEAK_THRESHOLD = 0x4
 OPCODE_FOREIGN_THRESHOLD = 0x5
 OPCODE_EXCLUSION = 0x6
+OPCODE_LANE_MASK = 0x7
 OPCODE_SHOT = 0x8
 OPCODE_FRAME_END = 0x9
 
@@ -33,6 +34,7 @@
     OPCODE_PEAK_THRESHOLD: ("peak_threshold", CORRELATION_MASK),
     OPCODE_FOREIGN_THRESHOLD: ("foreign_threshold", CORRELATION_MASK),
     OPCODE_EXCLUSION: ("exclusion", 0xF),
+    OPCODE_LANE_MASK: ("lane_mask", 0xF),
 }
 RESET_CONFIG = {name: 0 for name, _ in CONFIG_FIELDS.values()}
 
@@ -314,6 +316,7 @@
         self.ready_low = [(start * 1000, (start + length) * 1000)
                           for kind, _, start, length in self.events if kind == 3]
         self._schedule()
+        self.lane_masks = self._lane_masks()
 
     # COMMAND TIMING
     def _schedule(self):
@@ -372,6 +375,30 @@
             self.epoch_of.append(epoch)
             transfer_previous = transfer
 
+    # LANE MASK
+    def _lane_masks(self):
+        """Mask in force in each frame, which is the shadow value at the marker that opens it.
+
+        A core reset clears both registers, so frame 0 of every epoch counts every lane.
+        """
+        masks = {}
+        epoch = -1
+        for index, (_, word) in enumerate(self.commands):
+            if self.epoch_of[index] != epoch:
+                epoch = self.epoch_of[index]
+                shadow = 0
+                number = 0
+            kind, name, value = decode_command(word)
+            if name == "lane_mask":
+                shadow = value
+            elif kind == "frame_end":
+                number += 1
+                masks[(epoch, number)] = shadow
+        return masks
+
+    def masked(self, lane, frame):
+        return frame is not None and (self.lane_masks.get(frame, 0) >> lane) & 1 == 1
+
     # FRAME ASSIGNMENT OF LANE WORDS
     def _boundaries(self):
         marks = []
@@ -388,9 +415,10 @@
         """Frames that a word captured at time_ps may be counted in.
 
         Returns (frames, zone, nominal). frames is a set of (epoch, frame) keys and holds
-        None when the word may be dropped. An empty set means that the word can never
-        reach a record. zone names the uncertainty ('window', 'reset', 'lane_reset',
-        'overflow') or is None, and nominal is the frame that the word's time lies in.
+        None when the word may be dropped or its lane is masked. An empty set means that
+        the word can never reach a record. zone names the uncertainty ('window', 'reset',
+        'lane_reset', 'overflow') or is None, and nominal is the frame that the word's time
+        lies in.
         """
         if not hasattr(self, "_marks"):
             self._marks = self._boundaries()
@@ -413,6 +441,9 @@
                 nominal = (epoch, item)
         if frames is None:
             frames = {nominal}
+        # A word of a masked frame is dropped, as if it were lost.
+        if any(self.masked(lane, frame) for frame in frames):
+            frames = {frame for frame in frames if not self.masked(lane, frame)} | {None}
         for low, high in self.lane_resets[lane]:
             if low <= time_ps <= high:
                 zone = zone or "lane_reset"
--- a/model/cases.py
+++ b/model/cases.py
@@ -908,7 +908,7 @@
     case.configure(1000, cfg, garbage=True)
     first = 2600
     start = 1100
-    unknown = [0x0, 0x7, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF]
+    unknown = [0x0, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF]
     for number, offset in enumerate(offsets):
         second = first + offset
         behind = 2 if number else 0
@@ -932,7 +932,7 @@
         if number == 5:
             for n in range(20):
                 case.command(first - 300 + 5 * n, command_word(rng.choice(unknown), rng.randrange(1 << 28)))
-            case.command(first + 1, command_word(0x7, 0))
+            case.command(first + 1, command_word(0xA, 0))
             case.command(first + 2, command_word(0xC, 0x1234567))
         if number == 6:
             case.command(first + 1, command_word(model.OPCODE_OWN_SHIFT, 0xABCDEF5))
@@ -1322,6 +1322,285 @@
     return case
 
 
+# LANE MASK CASES
+def lane_mask_word(mask, rng=None):
+    """A LANE_MASK write, with random payload bits above bit 3 when rng is given."""
+    high = rng.randrange(1 << 24) << 4 if rng else 0
+    return command_word(model.OPCODE_LANE_MASK, high | mask)
+
+
+def boundary_errors(case, top, before=2, after=2, middle=2):
+    """Bad words just outside each marker's window and in mid-frame, on every lane.
+
+    Each lies in one frame for certain, so each lane's parity count is exact on both sides
+    of a boundary. Lane 3 at 6 ns sends on even edges only.
+    """
+    errors = set()
+    step = {lane: 2 if case.periods[lane] < 10000 else 1 for lane in range(model.PARTITIONS)}
+    edges = [(marker.window[0], marker.window[1]) for marker in top.markers]
+
+    def pick(lane, low_ps, high_ps, count):
+        period = case.periods[lane]
+        first = -(-(low_ps - model.rx_edge_ps(lane, 0, period)) // period)
+        last = (high_ps - model.rx_edge_ps(lane, 0, period)) // period
+        ks = [k for k in range(first, last + 1) if k % step[lane] == 0
+              and len(top.classify(lane, model.rx_edge_ps(lane, k, period))[0]) == 1]
+        errors.update((lane, k) for k in case.rng.sample(ks, min(count, len(ks))))
+
+    for lane in range(model.PARTITIONS):
+        for low, high in edges:
+            pick(lane, low - 400000, low - 20000, before)
+            pick(lane, high + 20000, high + 400000, after)
+        for (_, high), (low, _) in zip([(0, LANES_FROM_PS)] + edges, edges):
+            pick(lane, high + 1000000, low - 1000000, middle)
+    return errors
+
+
+def lane_mask():
+    case = TopCase("lane_mask", 31, periods=(10000, 10000, 10000, 6000))
+    rng = case.rng
+    # Writes in frame N give the mask in force in frame N + 1: each lane alone, all four,
+    # every lane toggled for three frames, then several writes before one marker with
+    # another in the cycle after it. Marker 9 waits for the drain, with a write queued
+    # behind it. Lane 3 overflows in frame 11, while it is masked. Frame 3 also carries an
+    # unknown opcode.
+    writes = [[0x1], [0x2], [0x4], [0x8], [0xF], [0x5], [0xA], [0x5], [0xF, 0x0, 0x6], [], [],
+              [0x3], [0x0], []]
+    count = len(writes)
+    waiting = 9
+    cfgs = [random_config(rng, rng.randrange(200, 600)) for _ in range(count)]
+    markers = []
+    start = 800
+    for number in range(count):
+        if number == 0:
+            marker = 2600
+        elif number == waiting:
+            marker = markers[-1] + 1000
+        else:
+            top = case.timing()
+            marker = top.markers[-1].accept[1] - model.ACCEPT_DELAY + model.LEAST_SPACING + 4
+        middle = (start + marker) // 2
+        case.configure(1000 if number == 0 else middle, cfgs[number])
+        case.shots(start, marker - 8, cfgs[number]["shots"])
+        for position, mask in enumerate(writes[number]):
+            cycle = marker - 1 if position == 2 else case.free_cycle(middle + 200 + 30 * position)
+            case.command(cycle, lane_mask_word(mask, rng if number % 3 == 1 or position == 1 else None))
+        if number == 3:
+            case.command(case.free_cycle(middle + 400), command_word(0xB, 0x7000001))
+        case.command(marker, FRAME_END)
+        if number == 8:
+            case.command(marker + 1, lane_mask_word(0x9))
+        if number == waiting:
+            case.command(marker + 1, lane_mask_word(0xC, rng))
+        markers.append(marker)
+        start = marker + 10
+    frame_scenes(case, cfgs)
+    top = case.timing()
+    overflow_frame = 11
+    low, high = top.markers[overflow_frame - 1].window[1], top.markers[overflow_frame].window[0]
+    burst_ps = model.rx_edge_ps(3, (low + high) // 2 // 6000, 6000)
+    burst_end = burst_ps + 100 * 6000
+    guard_ps = 500000
+    case.overflow_zones.append((3, burst_ps, burst_end + guard_ps))
+    top = case.timing()
+    expected_masks = [0, 0x1, 0x2, 0x4, 0x8, 0xF, 0x5, 0xA, 0x5, 0x6, 0x9, 0xC, 0x3, 0x0]
+    if [top.lane_masks.get((0, n), 0) for n in range(count)] != expected_masks:
+        raise ValueError("lane_mask: masks in force %s" % [top.lane_masks.get((0, n), 0) for n in range(count)])
+    if top.markers[waiting].certain:
+        raise ValueError("lane_mask: marker %d does not wait" % waiting)
+    errors = boundary_errors(case, top)
+    last = top.markers[-1].window[1] + 100000
+
+    # From marker 5 on, a lane that is masked on one side of a boundary carries bad words
+    # through the window, so that a mask taken a cycle early or late shows in the masked
+    # frame's parity count. Windows are quiet otherwise, and before marker 5, so that both
+    # sides' counts are exact there.
+    def activity(lane, k, t):
+        if t < LANES_FROM_PS:
+            return None
+        if lane == 3:
+            if burst_ps <= t < burst_end:
+                return "good"
+            if k % 2:
+                return None
+        frames, zone, nominal = top.classify(lane, t)
+        if zone == "window" and len(frames) > 1:
+            return "bad" if None in frames and nominal[1] >= 5 else None
+        return "bad" if (lane, k) in errors else "good"
+
+    case.build(activity, last)
+    return case
+
+
+def lane_mask_reset():
+    case = TopCase("lane_mask_reset", 32)
+    case.policy["window"] = "quiet"
+    case.policy["reset"] = "quiet"
+    rng = case.rng
+    cfgs = {}
+    # EPOCH 0
+    # Lanes 1 and 2 are masked in frame 1, and lanes 1, 0 and 2 are reset in it in turn.
+    # The core reset comes in frame 2 with mask 6 in force and 9 in the shadow register.
+    cfgs[(0, 0)] = random_config(rng, 500)
+    cfgs[(0, 1)] = random_config(rng, 450)
+    case.configure(1000, cfgs[(0, 0)])
+    case.command(1200, lane_mask_word(0x6))
+    case.shots(800, 2592, 500)
+    markers = [2600, 2600 + model.LEAST_SPACING]
+    case.command(markers[0], FRAME_END)
+    case.configure(markers[0] + 300, cfgs[(0, 1)])
+    case.shots(markers[0] + 10, markers[1] - 8, 450)
+    case.command(markers[1], FRAME_END)
+    for number, lane in enumerate((1, 0, 2)):
+        case.lane_reset(lane, model.core_edge_ps(markers[0] + 500 + 400 * number) // 1000)
+    case.command(markers[1] + 600, lane_mask_word(0x9, rng))
+    reset_cycle = markers[1] + model.LATENCY_BOUND + 150
+
+    # EPOCH 1
+    # LANE_MASK and FRAME_END in the first two cycles after the release, as firmware sends
+    # them to keep a lane out from the start. Frame 0 ends when the marker is taken after
+    # the clear, and frame 1 drops lane 2. Frame 2 has mask 1 in force at the next core reset.
+    start_ns = model.core_edge_ps(reset_cycle) // 1000 + 3
+    case.core_reset(start_ns)
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    case.command(release, lane_mask_word(0x4))
+    case.command(release + 1, FRAME_END)
+    marker = release + model.CLEAR_MAX_CYCLES + model.LEAST_SPACING + 10
+    cfgs[(1, 1)] = random_config(rng, 400)
+    case.configure(release + model.CLEAR_MAX_CYCLES + 300, cfgs[(1, 1)])
+    case.shots(release + model.CLEAR_MAX_CYCLES + 400, marker - 8, 400)
+    case.command(case.free_cycle(marker - 700), lane_mask_word(0x1, rng))
+    case.command(marker, FRAME_END)
+    case.command(marker + 800, lane_mask_word(0x2))
+    reset_cycle = marker + model.LATENCY_BOUND + 150
+
+    # EPOCH 2
+    # LANE_MASK offered in the first cycle after the release reaches only the shadow
+    # register, so frame 0 counts lane 0 in full. Frame 1 drops it, across a reset of lane 0.
+    start_ns = model.core_edge_ps(reset_cycle) // 1000 + 7
+    case.core_reset(start_ns)
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    case.command(release, lane_mask_word(0x1, rng))
+    open_cycle = release + model.CLEAR_MAX_CYCLES + 40
+    markers = [open_cycle + 1500, open_cycle + 1500 + model.LEAST_SPACING]
+    cfgs[(2, 0)] = random_config(rng, 300)
+    cfgs[(2, 1)] = random_config(rng, 350)
+    case.configure(open_cycle, cfgs[(2, 0)])
+    case.shots(open_cycle + 20, markers[0] - 8, 300)
+    case.command(markers[0], FRAME_END)
+    case.configure(markers[0] + 300, cfgs[(2, 1)])
+    case.shots(markers[0] + 10, markers[1] - 8, 350)
+    case.command(markers[1] - 3, lane_mask_word(0x8))
+    case.command(markers[1], FRAME_END)
+    case.lane_reset(0, model.core_edge_ps(markers[0] + 700) // 1000)
+    case.command(markers[1] + 500, lane_mask_word(0x2, rng))
+    reset_cycle = markers[1] + model.LATENCY_BOUND + 150
+
+    # EPOCH 3
+    # With no write after the reset, frame 1 counts every lane, as both registers are clear.
+    start_ns = model.core_edge_ps(reset_cycle) // 1000 + 1
+    case.core_reset(start_ns)
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    cfgs[(3, 0)] = random_config(rng, 300)
+    cfgs[(3, 1)] = random_config(rng, 320)
+    case.command(release, command_word(model.OPCODE_SHOTS, cfgs[(3, 0)]["shots"]))
+    open_cycle = release + model.CLEAR_MAX_CYCLES + 40
+    markers = [open_cycle + 1500, open_cycle + 1500 + model.LEAST_SPACING]
+    case.configure(open_cycle, cfgs[(3, 0)], names=["code", "own_shift", "peak_threshold",
+                                                    "foreign_threshold", "exclusion"])
+    case.shots(open_cycle + 20, markers[0] - 8, 300)
+    case.command(markers[0], FRAME_END)
+    case.configure(markers[0] + 300, cfgs[(3, 1)])
+    case.shots(markers[0] + 10, markers[1] - 8, 320)
+    case.command(markers[1], FRAME_END)
+    reset_cycle = markers[1] + model.LATENCY_BOUND + 150
+
+    # EPOCH 4
+    # The result stream stalls from the clear until after marker 15, so the ring holds
+    # records 0 to 14 with 49 words free when marker 15 is accepted, and drops its record.
+    # The marker still puts mask 6 in force, from the last write before it, and the next
+    # header counts the drop. Mask 3 is in force before it, so lanes 0 and 2 change at the
+    # dropped marker and lane 1 stays masked. Frame 17 has mask 8 and frame 18, open at the
+    # next core reset, mask C.
+    start_ns = model.core_edge_ps(reset_cycle) // 1000 + 3
+    case.core_reset(start_ns)
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    open_cycle = release + model.CLEAR_MAX_CYCLES + 40
+    writes = {0: [0x1], 2: [0x0], 12: [0xA], 14: [0x3], 15: [0x9, 0x6], 16: [0x8], 17: [0xC]}
+    dropped = 15
+    markers = [open_cycle + 1500 + model.LEAST_SPACING * number for number in range(18)]
+    begin = open_cycle
+    for number, marker in enumerate(markers):
+        cfgs[(4, number)] = random_config(rng, rng.randrange(200, 600))
+        middle = (begin + marker) // 2
+        case.configure(open_cycle if number == 0 else middle, cfgs[(4, number)])
+        case.shots(begin + 20, marker - 8, cfgs[(4, number)]["shots"])
+        masks = writes.get(number, [])
+        for position, mask in enumerate(masks):
+            if number == dropped and position == len(masks) - 1:
+                cycle = marker - 1
+            else:
+                cycle = case.free_cycle(middle + 200 + 30 * position)
+            case.command(cycle, lane_mask_word(mask, rng if position else None))
+        case.command(marker, FRAME_END)
+        begin = marker + 10
+    stall_start_ns = model.core_edge_ps(open_cycle) // 1000
+    stall_end_ns = model.core_edge_ps(markers[dropped] + model.ACCEPT_DELAY + 300) // 1000
+    case.ready_low(stall_start_ns, stall_end_ns - stall_start_ns)
+    reset_cycle = markers[-1] + model.LATENCY_BOUND + 150
+
+    # EPOCH 5
+    # LANE_MASK and then FRAME_END as the first commands after the core reset, sent once the
+    # lanes are open. Sent in the first cycles after the release, as in epoch 1, the pair
+    # leaves no word in frame 0 for certain. The marker is then accepted at most 603 cycles
+    # after the release, so its window opens at the latest 120 ns before the end of cycle
+    # 601, while words are counted for certain only from 600 cycles and 200 ns after the
+    # release. Here frame 0 takes every lane's words for about 400 cycles, lanes 2 and 3
+    # included, which mask C left at the reset, and frame 1 drops lane 2.
+    start_ns = model.core_edge_ps(reset_cycle) // 1000 + 5
+    case.core_reset(start_ns)
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    pair = release + model.CLEAR_MAX_CYCLES + 450
+    case.command(pair, lane_mask_word(0x4))
+    case.command(pair + 1, FRAME_END)
+    marker = pair + 1 + model.LEAST_SPACING + 10
+    cfgs[(5, 0)] = random_config(rng, 0)
+    cfgs[(5, 1)] = random_config(rng, 400)
+    case.configure(pair + 300, cfgs[(5, 1)])
+    case.shots(pair + 400, marker - 8, 400)
+    case.command(marker, FRAME_END)
+
+    for frame, cfg in cfgs.items():
+        case.scenes[frame] = Scene(rng, cfg, foreign_pixels=((frame[1] + 2) % model.PIXELS,))
+    top = case.timing()
+    expected_masks = {(0, 1): 0x6, (0, 2): 0x6, (1, 1): 0x4, (1, 2): 0x1, (2, 1): 0x1, (2, 2): 0x8, (3, 1): 0x0,
+                      (4, 14): 0xA, (4, 15): 0x3, (4, 16): 0x6, (4, 17): 0x8, (4, 18): 0xC, (5, 1): 0x4}
+    for frame, mask in expected_masks.items():
+        if top.lane_masks.get(frame) != mask:
+            raise ValueError("lane_mask_reset: frame %s has mask %s" % (frame, top.lane_masks.get(frame)))
+    errors = boundary_errors(case, top)
+    # bad words in frame 0 of epoch 5 on every lane
+    open_ps = top.resets[5].open_ps + 20000
+    close_ps = top.epoch_markers[5][0].window[0] - 20000
+    for lane in range(model.PARTITIONS):
+        period = case.periods[lane]
+        ks = range(-(-(open_ps - model.rx_edge_ps(lane, 0, period)) // period),
+                   (close_ps - model.rx_edge_ps(lane, 0, period)) // period + 1)
+        errors.update((lane, k) for k in rng.sample(ks, 3))
+    last = top.markers[-1].window[1] + 100000
+    top = case.build(lambda lane, k, t: None if t < LANES_FROM_PS else ("bad" if (lane, k) in errors else "good"),
+                     last)
+    lost = [(epoch, number) for epoch, number, marker, _, _, _ in top.closed if not top.decisions[(epoch, marker.index)]]
+    if lost != [(4, dropped)]:
+        raise ValueError("lane_mask_reset: records %s dropped" % lost)
+    first, second = top.frames[(5, 0)], top.frames[(5, 1)]
+    if any(not sum(map(sum, first["histogram"][lane].counts)) or not first["parity_low"][lane] for lane in (2, 3)):
+        raise ValueError("lane_mask_reset: frame 0 of epoch 5 holds no word of lane 2 or 3 for certain")
+    if sum(map(sum, second["histogram"][2].counts)) or second["parity_high"][2]:
+        raise ValueError("lane_mask_reset: frame 1 of epoch 5 counts lane 2")
+    return case
+
+
 # READ-BACK CHECK
 WIDTHS = {"ph.hex": 32, "cfg.hex": 80, "params.hex": 32, "expected.hex": 64, "mask.hex": 64,
           "resets.hex": 64, "cmd.hex": 64, "events.hex": 64, "lane0.hex": 16, "lane1.hex": 16, "lane2.hex": 16,
@@ -1393,7 +1672,8 @@
 
 PART_CASES = [part_hazards, part_dark, part_edges, part_peaks, part_exhaust, part_saturate,
               part_backtoback, part_random, part_reset, part_reset_random, part_workload]
-TOP_CASES = [workload, commands, stall, lanes, core_reset, lane_reset, totals, ring, resets, reset_cut]
+TOP_CASES = [workload, commands, stall, lanes, core_reset, lane_reset, totals, ring, resets, reset_cut,
+             lane_mask, lane_mask_reset]
 
 
 def main(names=None):
