import filecmp
import tempfile
import unittest
from pathlib import Path

import model_path  # noqa: F401
import datapath
import fft
import ric_model as model
import vectors

FILES = ["beats.hex", "apb.hex", "expect.hex", "status.hex", "status1.hex", "saturated.hex"]
WIDE = {name: 48 for name in fft.STAGE_GROWTH}


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


class Results:
    cache = {}

    @classmethod
    def of(cls, make_case):
        if make_case not in cls.cache:
            case = make_case()
            cls.cache[make_case] = (case, vectors.run(case))
        return cls.cache[make_case]


class CommittedCases(unittest.TestCase):
    def test_cases_match_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            vectors.write_cases(Path(folder))
            for make_case in vectors.CASES:
                name = make_case().name
                for file in FILES + ["count.hex"]:
                    committed = vectors.CASES_FOLDER / name / file
                    self.assertTrue(committed.is_file(), f"{committed} missing")
                    self.assertTrue(filecmp.cmp(committed, Path(folder) / name / file, shallow=False),
                                    f"{committed} is stale: run make vectors")

    def test_counts_and_order(self):
        for make_case in vectors.CASES:
            folder = vectors.CASES_FOLDER / make_case().name
            counts = read_words(folder / "count.hex")
            self.assertEqual(len(counts), len(FILES))
            for file, count in zip(FILES, counts):
                words = read_words(folder / file)
                self.assertEqual(len(words), count, f"{folder.name}/{file}")
                self.assertTrue(all(word < 1 << 64 for word in words))
            for file, shift in (("beats.hex", 36), ("expect.hex", 36), ("apb.hex", 44), ("saturated.hex", 36)):
                cycles = [word >> shift for word in read_words(folder / file)]
                self.assertEqual(cycles, sorted(cycles), f"{folder.name}/{file}")

    def test_writes_keep_clear_of_handshakes(self):
        for make_case in vectors.CASES:
            case, result = Results.of(make_case)
            vectors.check_write_margins(case, result)
            cycles = [cycle for cycle, _, _ in case.writes]
            self.assertTrue(all(b - a >= 16 for a, b in zip(cycles, cycles[1:])), case.name)

    def test_apb_reset_keeps_clear_of_handshakes_and_statuses(self):
        case, result = Results.of(vectors.apb_reset)
        vectors.check_apb_reset_timing(case, result)
        self.assertTrue(all(cycle > vectors.APB_RESET_CYCLE for cycle, _, _ in case.writes[5:]))

    def test_closings_are_at_least_8_frames_apart(self):
        for make_case in vectors.CASES:
            case, result = Results.of(make_case)
            frames = [record.frame for record in result.status]
            self.assertTrue(all(b - a >= 8 for a, b in zip(frames, frames[1:])), case.name)


class CaseContent(unittest.TestCase):
    def test_workload_ridges_cross_dc_and_the_band_edge(self):
        _, result = Results.of(vectors.workload)
        crossings = {"dc": 0, "edge": 0}
        for slot in (0, 1):
            previous = None
            for frame in result.frames:
                peaks = frame.tracking.peaks
                peak = peaks[slot].bin if peaks and peaks[slot].found else None
                if previous is not None and peak is not None:
                    if previous > 0 >= peak and previous - peak <= 3 or previous < 0 <= peak and peak - previous <= 3:
                        crossings["dc"] += 1
                    if previous >= 24 and peak <= -24:
                        crossings["edge"] += 1
                previous = peak
        self.assertGreaterEqual(crossings["dc"], 4)
        self.assertGreaterEqual(crossings["edge"], 4)

    def test_saturation_case_saturates_engine_and_subtractor(self):
        _, result = Results.of(vectors.saturation)
        limit = 1 << (fft.ENGINE_WIDTH_DEFAULT - 1)   # the engine saturates at its own base width
        engine = 0
        for frame in result.frames:
            masked = datapath.mask_frame(frame.spectrum, frame.lines)
            for real, imag in fft.engine_streams(masked, True)["stage6"]:
                engine += sum(not -limit <= value < limit for value in (real, imag))
        subtractor = 0
        for n, (i, q) in enumerate(result.estimate):
            if result.stream.valid[n] and not result.bypass[n]:
                raw = (result.stream.i12[n] * 16, result.stream.q12[n] * 16)
                subtractor += sum(not -32768 <= r - e <= 32767 for r, e in zip(raw, (i, q)))
        self.assertGreater(engine, 0)
        self.assertGreater(subtractor, 0)

    def test_clipped_beats_are_output_beats_at_a_rail(self):
        for make_case in vectors.CASES:
            folder = vectors.CASES_FOLDER / make_case().name
            expected = set(read_words(folder / "expect.hex"))
            for word in read_words(folder / "saturated.hex"):
                self.assertIn(word, expected, folder.name)
                rails = [(word >> shift) & 0xFFFF for shift in (0, 16)]
                self.assertTrue(any(rail in (0x7FFF, 0x8000) for rail in rails), f"{folder.name} {word:016x}")

    def test_saturation_case_clips_in_the_tail_of_its_last_chirp(self):
        case, result = Results.of(vectors.saturation)
        vectors.check_saturation(case, result)
        last_request = model.status_request_cycle(result.status[-1].frame)
        self.assertGreater(sum(cycle > last_request for cycle in result.saturated), 8)

    def test_workload_never_clips(self):
        _, result = Results.of(vectors.workload)
        self.assertEqual(result.saturated, [])

    def test_saturation_requests_are_listed_with_the_others(self):
        _, result = Results.of(vectors.saturation)
        requests = model.handshake_requests(result)
        kinds = {kind: [request.cycle for request in requests if request.kind == kind]
                 for kind in ("configuration", "status", "saturation", "overflow")}
        self.assertEqual(kinds["saturation"], result.saturated)
        self.assertEqual(kinds["overflow"], sorted(result.stream.dropped))
        self.assertEqual(len(kinds["configuration"]), len(result.handshakes))
        self.assertEqual(len(kinds["status"]), len(result.status))
        self.assertEqual([request.cycle for request in requests], sorted(request.cycle for request in requests))

    def test_engine_never_wraps(self):
        for make_case in vectors.CASES:
            case, result = Results.of(make_case)
            for index, frame in enumerate(result.frames):
                first = index * model.HOP_SLOTS
                samples = [(result.stream.i12[n], result.stream.q12[n])
                           for n in range(first, first + model.FRAME_POINTS)]
                for inverse, data in ((False, datapath.window_frame(samples)),
                                      (True, datapath.mask_frame(frame.spectrum, frame.lines))):
                    sized = fft.engine_streams(data, inverse)["stage6"]
                    wide = fft.engine_streams(data, inverse, widths=WIDE)["stage6"]
                    self.assertEqual(sized, wide, f"{case.name} frame {index} inverse {inverse}")

    def test_apb_reset_writes_would_change_the_output(self):
        case, result = Results.of(vectors.apb_reset)
        without_late_writes = model.simulate(case.beats, case.writes[:5])
        commit_kept = model.simulate(case.beats, case.writes)
        self.assertEqual(result.beats, without_late_writes.beats)
        self.assertNotEqual(result.beats, commit_kept.beats)

    def test_workload_replayed_after_a_core_reset_is_unchanged(self):
        _, result = Results.of(vectors.workload)
        case = vectors.workload()
        case.earlier_writes = case.writes
        replay = vectors.run(case)
        self.assertEqual(replay.handshakes[0].loaded, vectors.WORKLOAD_CONFIG)
        self.assertEqual(replay.beats, result.beats)
        self.assertEqual(replay.status, result.status)

    def test_core_reset_output_needs_the_reset_exit_load(self):
        case, result = Results.of(vectors.core_reset)
        defaults = model.simulate(case.beats, case.writes)
        differing = sum(a != b for a, b in zip(result.beats, defaults.beats))
        self.assertEqual(differing, len(result.beats))


if __name__ == "__main__":
    unittest.main()
