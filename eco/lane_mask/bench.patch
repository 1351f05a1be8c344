--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -157,6 +157,143 @@
     assert model.rx_edge_ps(3, 10, 6000) == 68000
 
 
+# LANE MASK
+def lane_mask_commands(extra=()):
+    commands = {1000: 0x70000001, 2600: 0x90000000, 2600 + 1000: 0x7FFFFFF6, 2600 + 1001: 0xA0000000,
+                2600 + 2063: 0x70000008, 2600 + 2064: 0x90000000, 2600 + 2065: 0x7000000F,
+                2600 + 2 * 2064: 0x90000000}
+    commands.update(extra)
+    return sorted(commands.items())
+
+
+def test_lane_mask_decode():
+    assert model.decode_command(0x7000000A) == ("config", "lane_mask", 0xA)
+    assert model.decode_command(0x7FFFFFF5) == ("config", "lane_mask", 0x5)
+    assert model.RESET_CONFIG["lane_mask"] == 0
+
+
+def test_lane_mask_in_force():
+    top = model.TopModel(lane_mask_commands(), [], [10000] * 4, 0)
+    # the last write before a marker is in force for the frame that it opens, a write
+    # right after a marker only for the frame after that
+    assert [top.lane_masks.get((0, n), 0) for n in range(4)] == [0, 0x1, 0x8, 0xF]
+    assert top.masked(0, (0, 1)) and not top.masked(1, (0, 1))
+    assert not any(top.masked(lane, (0, 0)) for lane in range(4))
+    assert top.masked(3, (0, 2)) and not top.masked(0, (0, 2))
+    assert not top.masked(0, None)
+
+
+def test_lane_mask_core_reset():
+    # A core reset clears the shadow and the mask in force. The write offered in the
+    # first cycle after the release reaches the shadow only, so frame 0 counts every lane.
+    reset_cycle = 2600 + 3 * 2064 + 2150 + 150
+    start_ns = model.core_edge_ps(reset_cycle) // 1000 + 3
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    commands = lane_mask_commands({release: 0x70000004, release + 1: 0x90000000,
+                                   release + 3000: 0x90000000})
+    top = model.TopModel(commands, [(1, 0, start_ns, 200)], [10000] * 4, 0)
+    assert top.lane_masks.get((1, 0), 0) == 0
+    assert top.lane_masks[(1, 1)] == 0x4
+    assert top.lane_masks[(1, 2)] == 0x4
+    commands = lane_mask_commands({release + 1: 0x90000000, release + 3000: 0x90000000})
+    top = model.TopModel(commands, [(1, 0, start_ns, 200)], [10000] * 4, 0)
+    assert top.lane_masks[(1, 1)] == 0 and top.lane_masks[(1, 2)] == 0
+
+
+def test_lane_mask_words():
+    top = model.TopModel(lane_mask_commands(), [], [10000] * 4, 0)
+    marker = top.markers[0]
+    before = marker.window[0] - 50000
+    after = marker.window[1] + 50000
+    middle = (marker.window[0] + marker.window[1]) // 2
+    # lane 0 is counted up to the boundary and dropped after it, lane 1 counted on both sides
+    assert top.classify(0, before)[0] == {(0, 0)}
+    assert top.classify(0, after)[0] == {None}
+    assert top.classify(1, after)[0] == {(0, 1)}
+    assert top.classify(0, middle)[0] == {(0, 0), None}
+    # lane 3 is masked on both sides of the third boundary, so its words there are dropped
+    third = top.markers[2]
+    assert top.classify(3, (third.window[0] + third.window[1]) // 2)[0] == {None}
+    assert top.classify(0, (third.window[0] + third.window[1]) // 2)[0] == {(0, 2), None}
+
+
+def test_lane_mask_records():
+    top = model.TopModel(lane_mask_commands(), [], [10000] * 4, 0)
+    first, second = top.markers[0].window, top.markers[1].window
+    # a good and a bad word of every lane in each frame
+    times = [first[0] - 1000000, first[1] + 1000000, second[1] + 1000000]
+    lanes = []
+    for lane in range(4):
+        line = [(0, 0)] * (times[-1] // 10000 + 10)
+        for time_ps in times:
+            k = (time_ps - model.rx_edge_ps(lane, 0, 10000)) // 10000
+            line[k] = (1, model.lane_word(2, 40))
+            line[k + 1] = (1, model.lane_word(2, 41, good=False))
+        lanes.append(line)
+    expected, masks = top.records(lanes)
+    records = [expected[n:n + model.RECORD_WORDS] for n in range(0, len(expected), model.RECORD_WORDS)]
+    assert len(records) == 3
+
+    def parity(record):
+        return [(record[0] >> (8 + 4 * lane)) & 0xF for lane in range(4)]
+
+    def total(record, lane):
+        return record[1 + 8 * 2 + 2 * lane + 1] & 0xFFFFFF
+
+    assert parity(records[0]) == [1, 1, 1, 1]
+    assert parity(records[1]) == [0, 1, 1, 1]
+    assert parity(records[2]) == [1, 1, 1, 0]
+    assert [total(records[1], lane) for lane in range(4)] == [0, 1, 1, 1]
+    assert [total(records[2], lane) for lane in range(4)] == [1, 1, 1, 0]
+    # a LANE_MASK write is no opcode error, opcode 0xA still is
+    assert [(record[0] >> 4) & 0xF for record in records] == [0, 1, 0]
+    assert all(mask == (1 << 64) - 1 for mask in masks)
+
+
+def test_lane_mask_dropped_record():
+    # The stream stalls until after marker 15, so the ring holds records 0 to 14 and drops
+    # marker 15's. That marker still puts mask 6 in force, and the next header counts the drop.
+    markers = [2600 + 2064 * number for number in range(17)]
+    commands = {marker: 0x90000000 for marker in markers}
+    commands.update({markers[13] + 1000: 0x70000003, markers[14] + 1000: 0x70000006})
+    stall_end_ns = model.core_edge_ps(markers[15] + 300) // 1000
+    top = model.TopModel(sorted(commands.items()), [(3, 0, 5000, stall_end_ns - 5000)], [10000] * 4, 0)
+    assert top.lane_masks[(0, 15)] == 0x3 and top.lane_masks[(0, 16)] == 0x6
+    # a good and a bad word of every lane in the middle of each frame
+    lanes = []
+    for lane in range(4):
+        line = [(0, 0)] * ((model.core_edge_ps(markers[-1]) + 100000) // 10000)
+        for marker in markers:
+            k = (model.core_edge_ps(marker - 1000) - model.rx_edge_ps(lane, 0, 10000)) // 10000
+            line[k] = (1, model.lane_word(3, 70))
+            line[k + 1] = (1, model.lane_word(3, 71, good=False))
+        lanes.append(line)
+    expected, masks = top.records(lanes)
+    assert [top.decisions[(0, marker.index)] for marker in top.markers] == [True] * 15 + [False, True]
+    records = [expected[n:n + model.RECORD_WORDS] for n in range(0, len(expected), model.RECORD_WORDS)]
+    last = records[-1][0]
+    assert len(records) == 16 and last >> 56 == 16 and (last >> 24) & 0xF == 1
+    assert [(last >> (8 + 4 * lane)) & 0xF for lane in range(4)] == [1, 0, 0, 1]
+    assert [records[-1][1 + 8 * 3 + 2 * lane + 1] & 0xFFFFFF for lane in range(4)] == [1, 0, 0, 1]
+    assert all(mask == (1 << 64) - 1 for mask in masks)
+
+
+def test_lane_mask_first_frame():
+    # With LANE_MASK and FRAME_END offered in the first cycles after a core reset, the lanes
+    # open for certain only after the marker's window has opened, so no word is in frame 0
+    # for certain. Sent 450 cycles after the latest opening, the pair leaves a span for it.
+    start_ns = model.core_edge_ps(5000) // 1000 + 3
+    release = model.first_edge_after((start_ns + 200) * 1000)
+    for pair, certain in ((release, False), (release + model.CLEAR_MAX_CYCLES + 450, True)):
+        commands = {2600: 0x90000000, pair: 0x70000004, pair + 1: 0x90000000, pair + 2500: 0x90000000}
+        top = model.TopModel(sorted(commands.items()), [(1, 0, start_ns, 200)], [10000] * 4, 0)
+        open_ps, window_ps = top.resets[1].open_ps, top.epoch_markers[1][0].window[0]
+        assert (open_ps < window_ps) == certain
+        if certain:
+            assert top.classify(2, (open_ps + window_ps) // 2)[0] == {(1, 0)}
+            assert top.classify(2, top.epoch_markers[1][0].window[1] + 10000)[0] == {None}
+
+
 if __name__ == "__main__":
     for name, function in sorted(globals().items()):
         if name.startswith("test_"):
