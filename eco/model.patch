diff -ruN -x __pycache__ -x .pytest_cache a/model/ffbp_model.py b/model/ffbp_model.py
--- a/model/ffbp_model.py
+++ b/model/ffbp_model.py
@@ -21,6 +21,10 @@
 ROT_ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
             652, 326, 163, 81, 41, 20, 10, 5]
 ROT_GAIN = 39797         # round(2**16 / prod(sqrt(1 + 2**-2i)))
+# Gain stage inputs at which the output saturates. rotate_gain clips the
+# rounded product and does not read them, so the tests check that the two agree.
+ROT_SAT_HIGH = 863362
+ROT_SAT_LOW = -863389
 
 # drift bound of the stage check, in samples
 DRIFT_LIMIT = 400
@@ -179,17 +183,35 @@
     return x + (y >> step), y - (x >> step), z + ROT_ATAN[step]
 
 
-def rotate(sample, angle):
-    """Rotate counter-clockwise by angle (16 bits of a turn), gain compensated."""
+def rotate_micro(sample, angle):
+    """Fold and micro-rotations, returning x and y (22 bits signed) for the gain stage."""
     i, q, residual = rotate_fold(sample, angle)
     x = i << ROT_GUARD
     y = q << ROT_GUARD
     z = residual << (ROT_ANGLE_BITS - PHASE_BITS)
     for step in range(ROT_STEPS):
         x, y, z = rotate_step(x, y, z, step)
-    out_i = sat_signed(rne(x * ROT_GAIN, 16 + ROT_GUARD), SAMPLE_BITS)
-    out_q = sat_signed(rne(y * ROT_GAIN, 16 + ROT_GUARD), SAMPLE_BITS)
-    return out_i, out_q
+    return x, y
+
+
+def rotate_gain(value):
+    """Gain stage of one part, returning the result and whether it was clipped."""
+    product = rne(value * ROT_GAIN, 16 + ROT_GUARD)
+    result = sat_signed(product, SAMPLE_BITS)
+    return result, result != product
+
+
+def rotate_flagged(sample, angle):
+    """Rotate, and also return whether the gain stage clipped either part."""
+    x, y = rotate_micro(sample, angle)
+    out_i, clipped_i = rotate_gain(x)
+    out_q, clipped_q = rotate_gain(y)
+    return (out_i, out_q), clipped_i or clipped_q
+
+
+def rotate(sample, angle):
+    """Rotate counter-clockwise by angle (16 bits of a turn), gain compensated."""
+    return rotate_flagged(sample, angle)[0]
 
 
 # pair accumulator
@@ -222,11 +244,14 @@
     else:
         value = (0, 0)
     angle = phase(parent_range, r, stage["scale"])
-    rotated = rotate(value, angle)
+    micro = rotate_micro(value, angle)
+    (out_i, clipped_i), (out_q, clipped_q) = (rotate_gain(part) for part in micro)
+    rotated = (out_i, out_q)
     detail = {"r": r, "product": product, "radicand": rad,
               "negative": negative, "parent_range": parent_range,
               "index": index, "fraction": fraction, "value": value,
-              "phase": angle, "rotated": rotated}
+              "phase": angle, "micro": micro, "rotated": rotated,
+              "saturated": clipped_i or clipped_q}
     return rotated, detail
 
 
@@ -295,10 +320,11 @@
     beams: list of descriptor dicts (cosine, beam, window_a, window_b, last)
     windows: list of (window_a, window_b) sample lists, one pair per beam
     Returns dict with the parent beats, the child beats of each beam and the
-    status flags that the stage leaves.
+    status flags that the stage leaves. A child beat is marked "saturated"
+    when the rotator clipped a contribution to one of its four samples.
     """
     status = {"config_error": bool(stage_errors(stage)), "window_error": False,
-              "negative": False}
+              "negative": False, "saturated": False}
     beats = []
     for index, side, beat in parent_beat_order(len(beams), lanes, stage["p"]):
         samples = windows[index][side][beat * 8:(beat + 1) * 8]
@@ -310,16 +336,20 @@
         if window_error(stage, beam):
             status["window_error"] = True
         samples = []
+        clipped = []
         for k in range(stage["n"]):
             value, detail_a, detail_b = child_sample(
                 stage, beam, k, windows[index][0], windows[index][1])
             if detail_a["negative"] or detail_b["negative"]:
                 status["negative"] = True
+            clipped.append(detail_a["saturated"] or detail_b["saturated"])
             samples.append(value)
+        if any(clipped):
+            status["saturated"] = True
         beam_beats = []
         for first in range(0, stage["n"], 4):
             data = sum(pack_sample(samples[first + j]) << (32 * j) for j in range(4))
             beam_beats.append({"beam": beam["beam"], "last": first + 4 == stage["n"],
-                               "data": data})
+                               "data": data, "saturated": any(clipped[first:first + 4])})
         children.append(beam_beats)
     return {"parent_beats": beats, "child_beats": children, "status": status}
diff -ruN -x __pycache__ -x .pytest_cache a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@
 import math
 import random
 import sys
+import tempfile
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -15,10 +16,19 @@
 WINDOW_ERROR = 1 << 3
 STALL_ERROR = 1 << 4
 NEGATIVE_RADICAND = 1 << 5
+SATURATED = 1 << 7
 
 ONE = 1 << 16
 RING_SAMPLES = 256
 
+# A contribution read this many slots before its lane stops has left the
+# rotator. The lane pipeline from issue to pair sum takes about 36 cycles.
+PIPELINE_SLOTS = 40
+
+# Samples with |I| and |Q| up to this never saturate the rotator, because their
+# magnitude of at most 32,527 stays below full scale at any angle.
+SMALL = 23000
+
 
 def raw(value):
     return round(value * 256)
@@ -92,6 +102,10 @@
     return (part(), part())
 
 
+def small_sample(rng):
+    return (rng.randint(-SMALL, SMALL), rng.randint(-SMALL, SMALL))
+
+
 def make_windows(rng, count, window_samples, sample=random_sample):
     return [tuple([sample(rng) for _ in range(window_samples)] for _ in range(2))
             for _ in range(count)]
@@ -105,11 +119,13 @@
     return [(rng.randint(0, top), rng.randint(0, top)) for _ in range(count)]
 
 
-def ring_check(stage, beams, lanes):
+def ring_check(stage, beams, lanes, passed=None):
     """Runs the loader's admission and present rules at transaction level.
 
     Returns True when every beat is taken and every beam finishes, False when
-    nothing can move any more (the engine's stall).
+    nothing can move any more (the engine's stall). When passed is given (one
+    list per lane), every contribution that passes a lane's read stage is
+    appended to that lane's list as (descriptor index, k, side).
     """
     window_samples = stage["p"]
     count = stage["n"]
@@ -140,6 +156,8 @@
                         break
                     oldest[lane][side] = index
                 moved = True
+                if passed is not None:
+                    passed[lane].append((queue[lane][0], k, side))
                 if side == 0:
                     position[lane] = [k, 1]
                 elif k + 1 < count:
@@ -162,6 +180,27 @@
             return taken == len(order) and not any(queue)
 
 
+def stalled_saturation(stage, beams, windows, passed):
+    """SATURATED of a stage that ends with STALL_ERROR.
+
+    Only contributions read more than PIPELINE_SLOTS slots before their lane
+    stopped are sure to have left the rotator. A later one may still be in the
+    pipeline at the abort, so a case in which it would decide the flag is refused.
+    """
+    settled = False
+    open_ended = False
+    for reads in passed:
+        for position, (index, k, side) in enumerate(reads):
+            _, detail = model.contribution(stage, beams[index], side, k, windows[index][side])
+            if detail["saturated"]:
+                if position < len(reads) - PIPELINE_SLOTS:
+                    settled = True
+                else:
+                    open_ended = True
+    assert settled or not open_ended, "SATURATED of the stalled stage depends on the pipeline"
+    return settled
+
+
 def stage_status(stage, beams, windows, lanes):
     status = 0
     if model.stage_errors(stage):
@@ -171,8 +210,13 @@
         status |= WINDOW_ERROR
     if result["status"]["negative"]:
         status |= NEGATIVE_RADICAND
-    if not ring_check(stage, beams, lanes):
+    passed = [[] for _ in range(lanes)]
+    if not ring_check(stage, beams, lanes, passed):
+        if stalled_saturation(stage, beams, windows, passed):
+            status |= SATURATED
         return status | STALL_ERROR, []
+    if result["status"]["saturated"]:
+        status |= SATURATED
     return status, result["child_beats"]
 
 
@@ -441,6 +485,170 @@
     return stage, close(beams), distinct_windows(rng, count, stage["p"]), 0
 
 
+# saturation cases
+
+def saturating_beats(stage, beam, pair):
+    """Whether each child beat of the beam has a saturated contribution."""
+    flags = []
+    for k in range(stage["n"]):
+        clipped = False
+        for side in (0, 1):
+            _, detail = model.contribution(stage, beam, side, k, pair[side])
+            clipped = clipped or detail["saturated"]
+        flags.append(clipped)
+    return [any(flags[first:first + 4]) for first in range(0, stage["n"], 4)]
+
+
+def saturated_contributions(stage, beams, windows):
+    """(descriptor index, k, side, detail) of every saturated contribution."""
+    found = []
+    for index, beam in enumerate(beams):
+        for side in (0, 1):
+            for k in range(stage["n"]):
+                _, detail = model.contribution(stage, beam, side, k, windows[index][side])
+                if detail["saturated"]:
+                    found.append((index, k, side, detail))
+    return found
+
+
+def case_clipall(rng, lanes):
+    stage = ordinary_stage(rng, (400, 600), (10, 40), 64, 8)
+    beams = random_beams(rng, stage, 4 * lanes)
+    fit_window(stage, beams)
+    windows = make_windows(rng, len(beams), stage["p"], extreme_sample)
+    for beam, pair in zip(beams, windows):
+        assert saturating_beats(stage, beam, pair)[0], beam
+    return stage, close(beams), windows, 0
+
+
+def case_noclip(rng, lanes):
+    stage = ordinary_stage(rng, (400, 600), (10, 40), 32, 64)
+    beams = random_beams(rng, stage, 2 * lanes)
+    assert max(reads_needed(stage, beam) for beam in beams) <= stage["p"]
+    windows = make_windows(rng, len(beams), stage["p"], small_sample)
+    largest = 0
+    for index, beam in enumerate(beams):
+        for side in (0, 1):
+            for k in range(stage["n"]):
+                _, detail = model.contribution(stage, beam, side, k, windows[index][side])
+                largest = max([largest] + [abs(part) for part in detail["micro"]])
+    return stage, close(beams), windows, 0, {"largest": largest}
+
+
+# With cosines of exactly +1, offsets of one sample and a whole R0, r_p - r is
+# exactly d and every fraction is 0. Every contribution of a parent then turns
+# by the same phase, and a window that holds one sample throughout gives that
+# sample to all of them.
+BOUNDARY_SCALE = 0x1ABC
+CLIP_SAMPLE = (32767, 32767)
+CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(model.ROT_STEPS))
+
+
+def boundary_stage(rng, lanes):
+    stage = {"r0": raw(rng.randint(400, 600)), "d_a": -256, "d_b": 256, "n": 16, "p": 8,
+             "scale": BOUNDARY_SCALE}
+    assert not model.stage_errors(stage)
+    numbers = beam_numbers(rng, lanes)
+    firsts = random_firsts(rng, lanes)
+    beams = [make_beam(stage, ONE, numbers[i], *firsts[i]) for i in range(lanes)]
+    fit_window(stage, beams)
+    windows = make_windows(rng, lanes, stage["p"], small_sample)
+    return stage, close(beams), windows
+
+
+def side_phase(stage, side):
+    offset = stage["d_a"] if side == 0 else stage["d_b"]
+    return model.phase(offset, 0, stage["scale"])
+
+
+def boundary_sample(angle, part, target, span=200):
+    """Sample whose x (part 0) or y (part 1) at this phase comes nearest target
+    while the other part does not saturate, returned with its (x, y).
+
+    The search walks along the line on which the part equals target, starting
+    from the point that the rotation turns onto the axis.
+    """
+    turn = angle * 2 * math.pi / 65536
+    length = target / (16 * CORDIC_GAIN)
+    if part == 0:
+        ideal = (length * math.cos(turn), -length * math.sin(turn))
+        along = (math.sin(turn), math.cos(turn))
+    else:
+        ideal = (length * math.sin(turn), length * math.cos(turn))
+        along = (math.cos(turn), -math.sin(turn))
+    seen = set()
+    best = None
+    for step in sorted(range(-span, span + 1), key=abs):
+        centre = (round(ideal[0] + step * along[0]), round(ideal[1] + step * along[1]))
+        for delta_i in (-1, 0, 1):
+            for delta_q in (-1, 0, 1):
+                sample = (centre[0] + delta_i, centre[1] + delta_q)
+                if sample in seen or not all(-32768 <= value <= 32767 for value in sample):
+                    continue
+                seen.add(sample)
+                micro = model.rotate_micro(sample, angle)
+                if not model.ROT_SAT_LOW < micro[1 - part] < model.ROT_SAT_HIGH:
+                    continue
+                if best is None or abs(micro[part] - target) < abs(best[1][part] - target):
+                    best = (sample, micro)
+    return best
+
+
+def boundary_facts(stage, windows, placed):
+    facts = {"phase_a": side_phase(stage, 0), "phase_b": side_phase(stage, 1)}
+    for label, (index, side) in placed.items():
+        sample = windows[index][side][0]
+        micro = model.rotate_micro(sample, side_phase(stage, side))
+        facts[label] = "({:d}, {:d}) with x = {:,} and y = {:,}".format(*sample, *micro)
+    return facts
+
+
+def case_clipnear(rng, lanes):
+    stage, beams, windows = boundary_stage(rng, lanes)
+    placed = {}
+    for label, index, side, part, target in (
+            ("x_high", 0, 0, 0, model.ROT_SAT_HIGH - 1),
+            ("y_high", 0, 1, 1, model.ROT_SAT_HIGH - 1),
+            ("x_low", 1, 1, 0, model.ROT_SAT_LOW + 1),
+            ("y_low", 1, 0, 1, model.ROT_SAT_LOW + 1)):
+        sample, _ = boundary_sample(side_phase(stage, side), part, target)
+        windows[index][side][:] = [sample] * stage["p"]
+        placed[label] = (index, side)
+    assert not saturated_contributions(stage, beams, windows)
+    return stage, beams, windows, 0, boundary_facts(stage, windows, placed)
+
+
+def clip_case(index, side, part, target):
+    def builder(rng, lanes):
+        stage, beams, windows = boundary_stage(rng, lanes)
+        sample, _ = boundary_sample(side_phase(stage, side), part, target)
+        windows[index % lanes][side][:] = [sample] * stage["p"]
+        found = saturated_contributions(stage, beams, windows)
+        assert {(i, s) for i, _, s, _ in found} == {(index % lanes, side)}
+        assert len(found) == stage["n"]
+        return (stage, beams, windows, 0,
+                boundary_facts(stage, windows, {"placed": (index % lanes, side)}))
+    return builder
+
+
+def lane_clip_case(lane, first):
+    """Boundary stage in which only the first or the last contribution of
+    descriptor lane saturates."""
+    def builder(rng, lanes):
+        stage, beams, windows = boundary_stage(rng, lanes)
+        k, side = (0, 0) if first else (stage["n"] - 1, 1)
+        start = beams[lane]["window_b" if side else "window_a"]
+        index, fraction = model.parent_index(parent_ranges(stage, ONE, side)[k], start)
+        assert fraction == 0 and model.in_window(index, stage["p"])
+        windows[lane][side][index] = CLIP_SAMPLE
+        found = saturated_contributions(stage, beams, windows)
+        assert [(i, k_, s) for i, k_, s, _ in found] == [(lane, k, side)]
+        micro = found[0][3]["micro"]
+        facts = {"x": "{:,}".format(micro[0]), "y": "{:,}".format(micro[1])}
+        return stage, beams, windows, 0, facts
+    return builder
+
+
 CASES = [
     ("workload", case_workload,
      "Sustained run of 4 beams a lane with N = 256, moderate offsets and random "
@@ -513,15 +721,93 @@
 ]
 
 
+# The last field is the SATURATED that the stage must set. A purpose can take
+# fields from the facts that its builder returns.
+SATURATION_CASES = [
+    ("clipall", case_clipall,
+     "Four groups with N = 64 on extreme samples. Every beam has a saturated "
+     "contribution in its first child beat, so every lane saturates and "
+     "SATURATED is set. The stage has more beams than the lanes hold, and with "
+     "the child port held a descriptor and a parent beat wait on their ports "
+     "for the abort and the flush.", True),
+    ("noclip", case_noclip,
+     "Two full groups like basic, with |I| and |Q| of every sample at most "
+     "23,000. No rotation reaches full scale and SATURATED stays 0. The largest "
+     "|x| or |y| of any contribution is {largest:,}.", False),
+    ("clipnear", case_clipnear,
+     "One group in the boundary form, with cosines of +1, d_A = -1 and "
+     "d_B = +1 sample, a whole R0 and windows of small samples. Every "
+     "contribution of parent A turns by the phase {phase_a:04X}h and every "
+     "contribution of parent B by {phase_b:04X}h. A search with the model "
+     "found four samples whose last micro-rotation value x or y lies just "
+     "inside a saturation limit, and each fills one window. Parent A of "
+     "descriptor 0 holds {x_high}. Parent B of descriptor 0 holds {y_high}. "
+     "Parent B of descriptor 1 holds {x_low}. Parent A of descriptor 1 holds "
+     "{y_low}. No contribution saturates and SATURATED stays 0.", False),
+    ("clipxhigh", clip_case(0, 0, 0, model.ROT_SAT_HIGH),
+     "One group in the boundary form of clipnear. At the phase {phase_a:04X}h, "
+     "parent A of descriptor 0 holds {placed}, found by a search with the "
+     "model. That x is the least that saturates. No other contribution "
+     "saturates, and SATURATED is set.", True),
+    ("clipxlow", clip_case(1, 1, 0, model.ROT_SAT_LOW),
+     "One group in the boundary form of clipnear. At the phase {phase_b:04X}h, "
+     "parent B of descriptor 1 holds {placed}, found by a search with the "
+     "model. That x is the greatest that saturates. No other contribution "
+     "saturates, and SATURATED is set.", True),
+    ("clipyhigh", clip_case(2, 0, 1, model.ROT_SAT_HIGH),
+     "One group in the boundary form of clipnear. At the phase {phase_a:04X}h, "
+     "parent A of descriptor 2 holds {placed}, found by a search with the "
+     "model. That y is the least that saturates. No other contribution "
+     "saturates, and SATURATED is set.", True),
+    ("clipylow", clip_case(0, 1, 1, model.ROT_SAT_LOW),
+     "One group in the boundary form of clipnear. At the phase {phase_b:04X}h, "
+     "parent B of descriptor 0 holds {placed}, found by a search with the "
+     "model. That y is the greatest that saturates. No other contribution "
+     "saturates, and SATURATED is set.", True),
+]
+
+CLIPFIRST_PURPOSE = (
+    "One group in the boundary form of clipnear in which only the first "
+    "contribution of descriptor {lane} saturates. Parent A of child sample 0 "
+    "reads the sample (32767, 32767), with x = {x} and y = {y}. Lane {lane} "
+    "alone sets SATURATED, and nothing valid is ahead of that contribution in "
+    "its pipeline.")
+
+CLIPLAST_PURPOSE = (
+    "One group in the boundary form of clipnear in which only the last "
+    "contribution of descriptor {lane} saturates. Parent B of child sample 15 "
+    "reads the sample (32767, 32767), with x = {x} and y = {y}. Lane {lane} "
+    "alone sets SATURATED at the end of its beam and leaves the saturated "
+    "values in its rotator.")
+
+
+def case_list(lanes):
+    """Every case for this lane count, with the SATURATED that its stage must
+    set. The cases in CASES give None and keep the flag that the model gives."""
+    cases = [(name, builder, purpose, None) for name, builder, purpose in CASES]
+    cases += SATURATION_CASES
+    for lane in range(lanes):
+        cases.append(("clipfirst%d" % lane, lane_clip_case(lane, True),
+                      CLIPFIRST_PURPOSE.replace("{lane}", str(lane)), True))
+        cases.append(("cliplast%d" % lane, lane_clip_case(lane, False),
+                      CLIPLAST_PURPOSE.replace("{lane}", str(lane)), True))
+    return cases
+
+
 def format_lines(values, digits):
     return "".join("%0*x\n" % (digits, value) for value in values)
 
 
-def write_case(directory, name, builder, lanes):
+def write_case(directory, name, builder, lanes, purpose="", saturated=None):
+    """Writes one case and returns its summary and its purpose with the facts filled in."""
     rng = random.Random(name)
-    stage, beams, windows, intended = builder(rng, lanes)
+    built = builder(rng, lanes)
+    stage, beams, windows, intended = built[:4]
+    facts = built[4] if len(built) > 4 else {}
     status, children = stage_status(stage, beams, windows, lanes)
-    assert status == intended, (name, hex(status), hex(intended))
+    assert status & ~SATURATED == intended, (name, hex(status), hex(intended))
+    if saturated is not None:
+        assert bool(status & SATURATED) == saturated, (name, hex(status))
     assert len({beam["beam"] for beam in beams}) == len(beams)
 
     beats = parent_beats(beams, windows, lanes, stage["p"])
@@ -542,10 +828,36 @@
     files = {"stage.hex": format_lines(header, 8),
              "descriptors.hex": format_lines(map(pack_descriptor, beams), 16),
              "parent.hex": format_lines(beats, 64),
-             "child.hex": format_lines(map(pack_child, child), 37)}
+             "child.hex": format_lines(map(pack_child, child), 37),
+             "saturated.hex": format_lines((int(beat["saturated"]) for beat in child), 1)}
     for filename, text in files.items():
         (directory / filename).write_text(BANNER + "\n" + text)
-    return len(beams), len(beats), len(child), status
+    return (len(beams), len(beats), len(child), status), purpose.format(**facts)
+
+
+def write_cases(out, lanes, quiet=True):
+    index = [BANNER]
+    for name, builder, purpose, saturated in case_list(lanes):
+        summary, text = write_case(out / name, name, builder, lanes, purpose, saturated)
+        index.append("%-10s %s" % (name, text))
+        if not quiet:
+            print("%-10s beams %3d  parent beats %5d  child beats %5d  status %02x"
+                  % ((name,) + summary))
+    (out / "index.txt").write_text("\n".join(index) + "\n")
+
+
+def check_cases(out, lanes):
+    """Paths under out that are missing or differ from a fresh run of the generator."""
+    with tempfile.TemporaryDirectory() as scratch:
+        fresh = Path(scratch)
+        write_cases(fresh, lanes)
+        differ = []
+        for path in sorted(fresh.rglob("*")):
+            if path.is_file():
+                committed = out / path.relative_to(fresh)
+                if not committed.is_file() or committed.read_bytes() != path.read_bytes():
+                    differ.append(str(committed))
+        return differ
 
 
 def main(argv=None):
@@ -553,17 +865,21 @@
     parser.add_argument("--lanes", type=int, default=3, choices=(3, 4, 5))
     parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
     parser.add_argument("--quiet", action="store_true")
+    parser.add_argument("--check", action="store_true",
+                        help="check the cases under --out against the generator without writing")
     options = parser.parse_args(argv)
 
-    index = [BANNER]
-    for name, builder, purpose in CASES:
-        summary = write_case(options.out / name, name, builder, options.lanes)
-        index.append("%-10s %s" % (name, purpose))
-        if not options.quiet:
-            print("%-10s beams %3d  parent beats %5d  child beats %5d  status %02x"
-                  % ((name,) + summary))
-    (options.out / "index.txt").write_text("\n".join(index) + "\n")
+    if options.check:
+        differ = check_cases(options.out, options.lanes)
+        for path in differ:
+            print("differs from the generator: %s" % path)
+        if differ:
+            return 1
+        print("%s agrees with the generator" % options.out)
+        return 0
+    write_cases(options.out, options.lanes, options.quiet)
+    return 0
 
 
 if __name__ == "__main__":
-    main()
+    sys.exit(main())
diff -ruN -x __pycache__ -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 import math
 import random
+import shutil
 import sys
 from fractions import Fraction
 from pathlib import Path
@@ -14,7 +15,9 @@
 CASES = MODEL.parent / "tests" / "cases"
 NAMES = ["workload", "basic", "drift", "mirror", "refused", "badwindow", "stall",
          "partial1", "partial3", "geometry", "starved", "negative", "short",
-         "stallheld", "ringedge", "holdorder"]
+         "stallheld", "ringedge", "holdorder",
+         "clipall", "noclip", "clipnear", "clipxhigh", "clipxlow", "clipyhigh", "clipylow",
+         "clipfirst0", "cliplast0", "clipfirst1", "cliplast1", "clipfirst2", "cliplast2"]
 RANGE_TOP = (1 << model.RANGE_BITS) - 1
 RADICAND_TOP = (1 << model.RADICAND_BITS) - 1
 
@@ -217,6 +220,114 @@
     assert i == 32767 and abs(q) <= 2
 
 
+# saturation flag
+
+@pytest.mark.parametrize("x, result, saturated", [
+    (863361, 32767, False), (863362, 32767, True),
+    (-863388, -32768, False), (-863389, -32768, True),
+    (0, 0, False), ((1 << 21) - 1, 32767, True), (-(1 << 21), -32768, True),
+])
+def test_gain_stage_boundaries(x, result, saturated):
+    assert model.rotate_gain(x) == (result, saturated)
+
+
+def test_saturation_constants_are_the_thresholds():
+    # near each limit
+    for x in range(model.ROT_SAT_HIGH - 20000, model.ROT_SAT_HIGH + 20000):
+        assert model.rotate_gain(x)[1] == (x >= model.ROT_SAT_HIGH)
+    for x in range(model.ROT_SAT_LOW - 20000, model.ROT_SAT_LOW + 20000):
+        assert model.rotate_gain(x)[1] == (x <= model.ROT_SAT_LOW)
+
+    # anywhere in range
+    rng = random.Random(20)
+    for _ in range(20000):
+        x = rng.randint(-(1 << 21), (1 << 21) - 1)
+        assert model.rotate_gain(x)[1] == (x >= model.ROT_SAT_HIGH or x <= model.ROT_SAT_LOW)
+
+    # exact products at the limits, none on a rounding tie
+    for x, exact in ((863361, "32767.47"), (863362, "32767.50"),
+                     (-863388, "-32768.49"), (-863389, "-32768.53")):
+        assert "%.2f" % (x * model.ROT_GAIN / (1 << 20)) == exact
+    for x in (863361, 863362, -863388, -863389):
+        assert (x * model.ROT_GAIN) % (1 << 20) != 1 << 19
+
+
+def test_saturation_flag_is_either_part_past_its_constant():
+    rng = random.Random(21)
+    flagged = 0
+    for _ in range(20000):
+        sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
+        angle = rng.randrange(1 << 16)
+        x, y = model.rotate_micro(sample, angle)
+        rotated, saturated = model.rotate_flagged(sample, angle)
+        assert rotated == model.rotate(sample, angle)
+        past = [not model.ROT_SAT_LOW < part < model.ROT_SAT_HIGH for part in (x, y)]
+        assert saturated == any(past)
+        unclipped = [model.rne(part * model.ROT_GAIN, 20) for part in (x, y)]
+        assert saturated == (list(rotated) != unclipped)
+        flagged += saturated
+    assert 100 < flagged < 19900
+
+
+def test_small_samples_never_saturate():
+    top = gen_cases.SMALL
+    for sample in ((top, top), (-top, top), (top, -top), (-top, -top)):
+        for angle in range(0, 1 << 16, 5):
+            assert not model.rotate_flagged(sample, angle)[1]
+    rng = random.Random(22)
+    for _ in range(5000):
+        sample = (rng.randint(-top, top), rng.randint(-top, top))
+        assert not model.rotate_flagged(sample, rng.randrange(1 << 16))[1]
+
+
+def test_full_scale_samples_saturate_when_turned_onto_an_axis():
+    assert model.rotate_flagged((32767, 32767), 0x2000)[1]
+    # full scale left on its axis does not saturate
+    assert model.rotate_flagged((-32768, 0), 0) == ((-32768, 1), False)
+    assert model.rotate_flagged((32767, 0), 0) == ((32767, -1), False)
+    assert model.rotate_flagged((-32768, -32768), 0x6000)[1]
+
+
+def test_run_stage_reports_saturation():
+    stage = {"r0": 500 << 8, "d_a": -256, "d_b": 256, "n": 8, "p": 16, "scale": 0x2000}
+    beam = gen_cases.make_beam(stage, 1 << 16, 7, 0, 0)
+    beam["last"] = True
+    quiet = [(1000, -1000)] * 16
+    result = model.run_stage(stage, [beam], [(quiet, quiet)], 3)
+    assert not result["status"]["saturated"]
+    assert [b["saturated"] for b in result["child_beats"][0]] == [False, False]
+    loud = list(quiet)
+    index, fraction = model.parent_index(gen_cases.parent_ranges(stage, 1 << 16, 1)[5],
+                                         beam["window_b"])
+    assert fraction == 0
+    loud[index] = (32767, 32767)
+    result = model.run_stage(stage, [beam], [(quiet, loud)], 3)
+    assert result["status"]["saturated"]
+    assert [b["saturated"] for b in result["child_beats"][0]] == [False, True]
+    refused = model.run_stage(dict(stage, n=12), [beam], [(quiet, loud)], 3)
+    assert refused["status"] == {"config_error": True, "window_error": False,
+                                 "negative": False, "saturated": False}
+
+
+def test_stalled_saturation_needs_a_settled_flag():
+    stage = {"r0": 500 << 8, "d_a": -256, "d_b": 256, "n": 64, "p": 72, "scale": 0x2000}
+    beam = gen_cases.make_beam(stage, 1 << 16, 1, 0, 0)
+    quiet = [(1000, -1000)] * 72
+    loud = [(32767, 32767)]
+    reads = [(0, k, side) for k in range(64) for side in (0, 1)]
+    assert not gen_cases.stalled_saturation(stage, [beam], [(quiet, quiet)], [reads])
+
+    # second read saturates and settles before the lane stops
+    early = [(quiet, list(quiet))]
+    index = model.parent_index(gen_cases.parent_ranges(stage, 1 << 16, 1)[0], beam["window_b"])[0]
+    early[0][1][index] = loud[0]
+    assert gen_cases.stalled_saturation(stage, [beam], early, [reads])
+
+    # still in the pipeline when the lane stops
+    with pytest.raises(AssertionError):
+        gen_cases.stalled_saturation(stage, [beam], early, [reads[:gen_cases.PIPELINE_SLOTS - 2]])
+
+
 # pair accumulator
 
 def test_pair_sum_rounds_and_stays_in_range():
@@ -329,9 +440,11 @@
                       "last": bool(word >> 62 & 1)})
     parent = read_hex(directory / "parent.hex", 64)
     child = read_hex(directory / "child.hex", 37)
+    saturated = read_hex(directory / "saturated.hex", 1)
     assert len(beams) == beam_count
     assert len(parent) == parent_count
     assert len(child) == child_count
+    assert len(saturated) == child_count and set(saturated) <= {0, 1}
 
     windows = [([None] * p, [None] * p) for _ in beams]
     order = model.parent_beat_order(len(beams), lanes, p)
@@ -340,7 +453,7 @@
         for j in range(8):
             windows[descriptor][side][8 * beat + j] = model.unpack_sample(word >> (32 * j))
     return {"stage": stage, "beams": beams, "windows": windows, "lanes": lanes,
-            "expect": expect, "parent": parent, "child": child}
+            "expect": expect, "parent": parent, "child": child, "saturated": saturated}
 
 
 @pytest.fixture(scope="module")
@@ -362,7 +475,7 @@
     lines = (CASES / "index.txt").read_text().splitlines()
     assert lines[0] == gen_cases.BANNER
     listed = [line.split()[0] for line in lines[1:]]
-    assert listed == [name for name, _, _ in gen_cases.CASES]
+    assert listed == [name for name, *_ in gen_cases.case_list(3)]
     assert sorted(listed) == sorted(NAMES)
     directories = sorted(path.parent.name for path in CASES.glob("*/stage.hex"))
     assert directories == sorted(NAMES)
@@ -374,12 +487,13 @@
     stage, beams, lanes, expect = case["stage"], case["beams"], case["lanes"], case["expect"]
     assert [beam["last"] for beam in beams] == [False] * (len(beams) - 1) + [True]
     assert len({beam["beam"] for beam in beams}) == len(beams)
-    assert expect & ~0x3C == 0
+    assert expect & ~0xBC == 0
 
     refused = bool(model.stage_errors(stage))
     assert refused == bool(expect & gen_cases.CONFIG_ERROR)
     if refused:
         assert expect == gen_cases.CONFIG_ERROR and case["child"] == []
+        assert case["saturated"] == []
         return
 
     result = model.run_stage(stage, beams, case["windows"], lanes)
@@ -387,13 +501,19 @@
     assert result["status"]["window_error"] == bool(expect & gen_cases.WINDOW_ERROR)
     assert result["status"]["negative"] == bool(expect & gen_cases.NEGATIVE_RADICAND)
 
-    completes = gen_cases.ring_check(stage, beams, lanes)
+    passed = [[] for _ in range(lanes)]
+    completes = gen_cases.ring_check(stage, beams, lanes, passed)
     assert completes == (not expect & gen_cases.STALL_ERROR)
     if completes:
         expected = [gen_cases.pack_child(beat) for beam in result["child_beats"] for beat in beam]
         assert case["child"] == expected
+        assert case["saturated"] == [int(beat["saturated"]) for beam in result["child_beats"]
+                                     for beat in beam]
+        assert result["status"]["saturated"] == bool(expect & gen_cases.SATURATED)
     else:
-        assert case["child"] == []
+        assert case["child"] == [] and case["saturated"] == []
+        flag = gen_cases.stalled_saturation(stage, beams, case["windows"], passed)
+        assert flag == bool(expect & gen_cases.SATURATED)
 
 
 @pytest.mark.parametrize("name", NAMES)
@@ -505,6 +625,92 @@
     assert not model.stage_errors(case["stage"])
 
 
+def saturated_parts(case):
+    """(descriptor, k, side, x, y) of every saturated contribution of a case."""
+    return [(beam_index(case, beam), k, side) + detail["micro"]
+            for beam, side, k, detail, _ in contributions(case) if detail["saturated"]]
+
+
+def beam_index(case, beam):
+    return case["beams"].index(beam)
+
+
+def test_clip_and_noclip_cases(cases):
+    clipall, noclip = cases["clipall"], cases["noclip"]
+    assert clipall["expect"] & gen_cases.SATURATED
+    assert not noclip["expect"] & gen_cases.SATURATED
+    # every beam saturates in its first child beat
+    beats = len(clipall["child"]) // len(clipall["beams"])
+    assert all(clipall["saturated"][d * beats] for d in range(len(clipall["beams"])))
+    assert len(clipall["beams"]) > 2 * clipall["lanes"]
+    assert not saturated_parts(noclip) and not any(noclip["saturated"])
+    largest = max(abs(part) for _, _, _, detail, _ in contributions(noclip)
+                  for part in detail["micro"])
+    assert largest < model.ROT_SAT_HIGH
+
+
+def boundary_values(case):
+    """Last micro-rotation values of each (descriptor, side) of a boundary case."""
+    values = {}
+    for beam, side, k, detail, _ in contributions(case):
+        values.setdefault((beam_index(case, beam), side), set()).add(detail["micro"])
+    return values
+
+
+def test_boundary_cases_reach_each_side_of_each_constant(cases):
+    high, low = model.ROT_SAT_HIGH, model.ROT_SAT_LOW
+    near = cases["clipnear"]
+    assert not near["expect"] & gen_cases.SATURATED and not saturated_parts(near)
+    values = boundary_values(near)
+    assert [part[0] for part in values[(0, 0)]] == [high - 1]
+    assert [part[1] for part in values[(0, 1)]] == [high - 1]
+    assert [part[0] for part in values[(1, 1)]] == [low + 1]
+    assert [part[1] for part in values[(1, 0)]] == [low + 1]
+    lanes = near["lanes"]
+    for name, descriptor, side, part, target in (
+            ("clipxhigh", 0, 0, 0, high), ("clipxlow", 1 % lanes, 1, 0, low),
+            ("clipyhigh", 2 % lanes, 0, 1, high), ("clipylow", 0, 1, 1, low)):
+        case = cases[name]
+        assert case["expect"] & gen_cases.SATURATED
+        found = saturated_parts(case)
+        assert {(d, side_) for d, _, side_, _, _ in found} == {(descriptor, side)}
+        assert len(found) == case["stage"]["n"]
+        assert {entry[3 + part] for entry in found} == {target}
+        assert all(low < entry[4 - part] < high for entry in found)
+        # every child beat of that beam
+        beats = case["stage"]["n"] // 4
+        assert all(case["saturated"][descriptor * beats:(descriptor + 1) * beats])
+
+
+@pytest.mark.parametrize("lane", [0, 1, 2])
+@pytest.mark.parametrize("first", [True, False])
+def test_lane_clip_cases(cases, lane, first):
+    case = cases[("clipfirst%d" if first else "cliplast%d") % lane]
+    assert case["expect"] & gen_cases.SATURATED
+    last = case["stage"]["n"] - 1
+    only = (lane, 0, 0) if first else (lane, last, 1)
+    assert [entry[:3] for entry in saturated_parts(case)] == [only]
+    beats = case["stage"]["n"] // 4
+    beat = lane * beats + (0 if first else beats - 1)
+    assert [i for i, flag in enumerate(case["saturated"]) if flag] == [beat]
+
+
+def test_generator_check_finds_a_changed_case(tmp_path, capsys):
+    # committed cases with one bit flipped and one file removed
+    shutil.copy(CASES / "index.txt", tmp_path / "index.txt")
+    for name in NAMES:
+        shutil.copytree(CASES / name, tmp_path / name)
+    stage = tmp_path / "noclip" / "stage.hex"
+    lines = stage.read_text().splitlines()
+    lines[9] = "%08x" % (int(lines[9], 16) ^ gen_cases.SATURATED)
+    stage.write_text("\n".join(lines) + "\n")
+    (tmp_path / "clipall" / "saturated.hex").unlink()
+    assert gen_cases.main(["--lanes", "3", "--out", str(tmp_path), "--check"]) == 1
+    assert capsys.readouterr().out.splitlines() == [
+        "differs from the generator: %s" % (tmp_path / "clipall" / "saturated.hex"),
+        "differs from the generator: %s" % stage]
+
+
 def test_generator_reproduces_committed_cases(tmp_path, cases):
     lanes = cases["basic"]["lanes"]
     gen_cases.main(["--lanes", str(lanes), "--out", str(tmp_path), "--quiet"])
