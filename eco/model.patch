diff -ruN a/model/datapath.py b/model/datapath.py
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -70,6 +70,13 @@
 
 # SUBTRACTOR
 
+def clips(raw12, estimate, bypass):
+    """Whether raw x 16 - estimate lies outside [-32768, 32767] in either component. Bypass never clips."""
+    if bypass:
+        return False
+    return any(not -32768 <= raw * 16 - value <= 32767 for raw, value in zip(raw12, estimate))
+
+
 def subtract(raw12, estimate, bypass):
     """Output (I16, Q16) of a raw (I12, Q12) sample; bypass sends raw x 16 unchanged."""
     raw16 = (raw12[0] * 16, raw12[1] * 16)
diff -ruN a/model/ric_model.py b/model/ric_model.py
--- a/model/ric_model.py
+++ b/model/ric_model.py
@@ -2,7 +2,7 @@
 from dataclasses import asdict, dataclass, field
 from pathlib import Path
 
-from datapath import mask_frame, overlap_add, subtract, synthesize, window_frame
+from datapath import clips, mask_frame, overlap_add, subtract, synthesize, window_frame
 from fft import fft_frame
 from tracker import RidgeTracker
 
@@ -271,6 +271,7 @@
     output: list         # per sample (I16, Q16) at the subtractor output
     bypass: list         # per sample, the subtractor's active bypass bit
     beats: list          # output beats (cycle, tdata, tlast)
+    saturated: list      # cycles of the output beats whose subtraction clipped
 
 
 def frame_summary(stream, frame):
@@ -294,6 +295,32 @@
     return StatusRecord(frame, status.chirp_count, valid, track(0), track(1), overflow)
 
 
+def status_request_cycle(frame):
+    """About when the tracker raises the status request of a chirp closed at frame f."""
+    return (frame + 3) * HOP_CYCLES + 32
+
+
+# HANDSHAKE REQUESTS
+
+@dataclass
+class Request:
+    cycle: int
+    kind: str               # "configuration", "status" or "saturation"
+
+
+def handshake_requests(result):
+    """Every request of the handshake in cycle order, before requests that meet are served together.
+
+    A clipped output beat raises a saturation request in the cycle in which the output register loads it.
+    That request loads no set and carries no new status, only the saturation mark. Status request cycles
+    are estimates, and a configuration request is taken at the cycle of its handshake.
+    """
+    requests = [Request(handshake.cycle, "configuration") for handshake in result.handshakes]
+    requests += [Request(status_request_cycle(record.frame), "status") for record in result.status]
+    requests += [Request(cycle, "saturation") for cycle in result.saturated]
+    return sorted(requests, key=lambda request: request.cycle)
+
+
 def forward_cycle(frame):
     """Cycle of the engine's forward out_start of a frame, where detector and tracker take the pending set."""
     return (frame + 2) * HOP_CYCLES + ENGINE_LATENCY
@@ -341,6 +368,7 @@
     bypass = [0] * samples
     active = CONFIG_DEFAULT
     beats_out = []
+    saturated = []
     for n in range(frames * HOP_SLOTS):
         if stream.start[n]:
             active = pending_at(handshakes, (n + DELAY_SLOTS - 1) * SLOT_CYCLES)
@@ -351,5 +379,7 @@
             if cycle < cycles:
                 tdata = (output[n][0] & 0xFFFF) | ((output[n][1] & 0xFFFF) << 16)
                 beats_out.append((cycle, tdata, stream.last[n]))
+                if clips((stream.i12[n], stream.q12[n]), estimate[n], active.bypass):
+                    saturated.append(cycle)
 
-    return Result(stream, handshakes, records, status, estimate, output, bypass, beats_out)
+    return Result(stream, handshakes, records, status, estimate, output, bypass, beats_out, saturated)
diff -ruN a/model/vectors.py b/model/vectors.py
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -11,7 +11,11 @@
 CASES_FOLDER = model.REPOSITORY / "tests" / "cases"
 FIRST_WRITE_CYCLE = 256     # after the reset-exit handshake
 FIRST_BEAT_CYCLE = 1024     # the first chirp starts 256 slots after cycle 0
-WRITE_MARGIN = (64, 192)    # no APB write this close before or after a handshake
+# No APB write this close before or after a configuration handshake. Saturation requests are not held to it,
+# because the core takes the captured set only from a handshake that a configuration request started. A
+# saturation handshake that runs when a configuration request comes delays that handshake by one whole
+# handshake at most (28 cycles), which the margin after the request covers.
+WRITE_MARGIN = (64, 192)
 
 
 # SIGNALS
@@ -169,6 +173,7 @@
     Config(bypass=0, threshold=4000, gate_width=6, mask_width=31, miss_limit=2, track_enable=3, alpha=128, beta=64),
     Config(bypass=0, threshold=4000, gate_width=6, mask_width=4, miss_limit=2, track_enable=3, alpha=128, beta=64),
 ]
+SATURATION_TAIL_SAMPLES = 160   # samples at the end of the last chirp that may clip
 
 
 def saturation():
@@ -198,9 +203,48 @@
     case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
     new, cycle = chirp_beats(chirp, cycle)
     case.beats += new
+    cycle += 85 * SLOT_CYCLES
+
+    # The last chirp clips only in its tail, after its own status handshake, so these beats reach
+    # STATUS.out_saturated through saturation requests alone. The inverted samples are counted back from
+    # the last one, so the last beat of the stream clips too. The gap keeps every frame of the second
+    # chirp clear of this one, so the first two chirps give the same output as without it, and puts a
+    # clipped beat of the second chirp 6 cycles after this chirp's configuration request, so that its
+    # saturation request waits behind a running handshake.
+    count = 384
+    chirp = chirp_signal(count, rng, [], [Ridge(-6.0, 0.5, 4000)])
+    from_end = count - 1 - np.arange(count)
+    inverted = (from_end < SATURATION_TAIL_SAMPLES) & (from_end % 4 == 0)
+    chirp.i12 = np.where(inverted, np.clip(-chirp.i12, -2048, 2047), chirp.i12)
+    chirp.q12 = np.where(inverted, np.clip(-chirp.q12, -2048, 2047), chirp.q12)
+    case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
+    new, cycle = chirp_beats(chirp, cycle)
+    case.beats += new
     return case
 
 
+TAIL_CLEARANCE = 64         # cycles from the last status request to the first clipped beat of the tail
+
+
+def check_saturation(case, result):
+    """The last chirp clips in its tail alone, after its status handshake, and up to the last output beat."""
+    first, _ = case.chirps[-1]
+    request = model.status_request_cycle(result.status[-1].frame)
+    last_chirp = [cycle for cycle in result.saturated if cycle >= (first - 1) * SLOT_CYCLES + model.LATENCY_CYCLES]
+    if not last_chirp or last_chirp[0] < request + TAIL_CLEARANCE:
+        raise ValueError(f"{case.name}: the last chirp clips at {last_chirp[:1]}, not only after its status "
+                         f"request at cycle {request}")
+    if last_chirp[-1] != result.beats[-1][0]:
+        raise ValueError(f"{case.name}: the last output beat at cycle {result.beats[-1][0]} does not clip")
+
+
+def check_unclipped(case, result):
+    """The testbench shows STATUS.out_saturated staying 0 on this case."""
+    if result.saturated:
+        raise ValueError(f"{case.name}: {len(result.saturated)} output beats clip, the first at cycle "
+                         f"{result.saturated[0]}")
+
+
 def bypass():
     rng = np.random.default_rng(4004)
     config = Config(bypass=1, threshold=1500, gate_width=6, mask_width=4, miss_limit=2,
@@ -217,11 +261,6 @@
 STATUS_CLEARANCE = 300      # no status request this close to a handshake request in apb_reset
 
 
-def status_request_cycle(frame):
-    """About when the tracker raises the status request of a chirp closed at frame f."""
-    return (frame + 3) * HOP_CYCLES + 32
-
-
 def apb_reset():
     rng = np.random.default_rng(5005)
     case = Case("apb_reset", [], model.config_writes(WORKLOAD_CONFIG, FIRST_WRITE_CYCLE),
@@ -245,18 +284,23 @@
     return case
 
 
+# Saturation requests keep the clearances of status requests. A saturation handshake carries the status as a
+# status handshake does, so a reset near it may deliver or lose the mark, and one that runs at a chirp start
+# moves the phase of the configuration handshake at which the testbench places its resets.
 def check_apb_reset_timing(case, result):
     requests = [handshake.cycle for handshake in result.handshakes if handshake.reason == "chirp"]
-    statuses = [status_request_cycle(record.frame) for record in result.status]
+    statuses = [request.cycle for request in model.handshake_requests(result)
+                if request.kind in ("status", "saturation")]
     for request in requests:
         for status in statuses:
             if abs(status - request) < STATUS_CLEARANCE:
-                raise ValueError(f"{case.name}: status request at {status} near handshake request {request}")
+                raise ValueError(f"{case.name}: status or saturation request at {status} near handshake "
+                                 f"request {request}")
     for reset in case.apb_resets:
         if any(abs(reset - request) < 256 for request in requests):
             raise ValueError(f"{case.name}: APB reset at {reset} within 256 cycles of a handshake request")
         if any(status - 256 <= reset <= status + 512 for status in statuses):
-            raise ValueError(f"{case.name}: APB reset at {reset} too close to a status request")
+            raise ValueError(f"{case.name}: APB reset at {reset} too close to a status or saturation request")
 
 
 def core_reset():
@@ -668,8 +712,8 @@
 
 
 CASES = [workload, chirps, saturation, bypass, apb_reset, core_reset, first_slot, config_change, idle_gap, tracking]
-CASE_CHECKS = {first_slot: check_first_slot, config_change: check_config_change, idle_gap: check_idle_gap,
-               tracking: check_tracking}
+CASE_CHECKS = {workload: check_unclipped, saturation: check_saturation, first_slot: check_first_slot,
+               config_change: check_config_change, idle_gap: check_idle_gap, tracking: check_tracking}
 FIELD_CHECKS = {chirps: CHIRPS_CONFIGS, config_change: CONFIG_CHANGE_SETS, idle_gap: IDLE_GAP_SETS}
 
 
@@ -720,12 +764,14 @@
 
 def write_case(case, result, folder):
     folder.mkdir(parents=True, exist_ok=True)
+    clipped = set(result.saturated)
     files = {
         "beats.hex": [beat_word(*beat) for beat in sorted(case.beats)],
         "apb.hex": [apb_word(*write) for write in sorted(case.writes)],
         "expect.hex": [beat_word(*beat) for beat in result.beats],
         "status.hex": [status_word(record, record.track0) for record in result.status],
         "status1.hex": [status_word(record, record.track1) for record in result.status],
+        "saturated.hex": [beat_word(*beat) for beat in result.beats if beat[0] in clipped],
     }
     for name, words in files.items():
         write_words(folder / name, words)
@@ -755,7 +801,7 @@
     target = Path(arguments[0]) if arguments else CASES_FOLDER
     for name, sizes, last_cycle in write_cases(target):
         print(f"{name:12s} beats {sizes['beats.hex']:5d}  expect {sizes['expect.hex']:5d}  "
-              f"status {sizes['status.hex']:2d}  last output cycle {last_cycle}")
+              f"status {sizes['status.hex']:2d}  clipped {sizes['saturated.hex']:3d}  last output cycle {last_cycle}")
 
 
 if __name__ == "__main__":
diff -ruN a/tests/unit/model/test_cases.py b/tests/unit/model/test_cases.py
--- a/tests/unit/model/test_cases.py
+++ b/tests/unit/model/test_cases.py
@@ -9,7 +9,7 @@
 import ric_model as model
 import vectors
 
-FILES = ["beats.hex", "apb.hex", "expect.hex", "status.hex", "status1.hex"]
+FILES = ["beats.hex", "apb.hex", "expect.hex", "status.hex", "status1.hex", "saturated.hex"]
 WIDE = {name: 48 for name in fft.STAGE_GROWTH}
 
 
@@ -49,7 +49,7 @@
                 words = read_words(folder / file)
                 self.assertEqual(len(words), count, f"{folder.name}/{file}")
                 self.assertTrue(all(word < 1 << 64 for word in words))
-            for file, shift in (("beats.hex", 36), ("expect.hex", 36), ("apb.hex", 44)):
+            for file, shift in (("beats.hex", 36), ("expect.hex", 36), ("apb.hex", 44), ("saturated.hex", 36)):
                 cycles = [word >> shift for word in read_words(folder / file)]
                 self.assertEqual(cycles, sorted(cycles), f"{folder.name}/{file}")
 
@@ -106,6 +106,35 @@
         self.assertGreater(engine, 0)
         self.assertGreater(subtractor, 0)
 
+    def test_clipped_beats_are_output_beats_at_a_rail(self):
+        for make_case in vectors.CASES:
+            folder = vectors.CASES_FOLDER / make_case().name
+            expected = set(read_words(folder / "expect.hex"))
+            for word in read_words(folder / "saturated.hex"):
+                self.assertIn(word, expected, folder.name)
+                rails = [(word >> shift) & 0xFFFF for shift in (0, 16)]
+                self.assertTrue(any(rail in (0x7FFF, 0x8000) for rail in rails), f"{folder.name} {word:016x}")
+
+    def test_saturation_case_clips_in_the_tail_of_its_last_chirp(self):
+        case, result = Results.of(vectors.saturation)
+        vectors.check_saturation(case, result)
+        last_request = model.status_request_cycle(result.status[-1].frame)
+        self.assertGreater(sum(cycle > last_request for cycle in result.saturated), 8)
+
+    def test_workload_never_clips(self):
+        _, result = Results.of(vectors.workload)
+        self.assertEqual(result.saturated, [])
+
+    def test_saturation_requests_are_listed_with_the_others(self):
+        _, result = Results.of(vectors.saturation)
+        requests = model.handshake_requests(result)
+        kinds = {kind: [request.cycle for request in requests if request.kind == kind]
+                 for kind in ("configuration", "status", "saturation")}
+        self.assertEqual(kinds["saturation"], result.saturated)
+        self.assertEqual(len(kinds["configuration"]), len(result.handshakes))
+        self.assertEqual(len(kinds["status"]), len(result.status))
+        self.assertEqual([request.cycle for request in requests], sorted(request.cycle for request in requests))
+
     def test_engine_never_wraps(self):
         for make_case in vectors.CASES:
             case, result = Results.of(make_case)
