Case data of ECO 3: the cases lastone, lastrand and spaced, which this patch adds to
model/gen_cases.py and to the case list of model/test_model.py, written by python3 model/gen_cases.py
--lanes 4 on the patched sources. The case files are not edited by hand; python3 model/gen_cases.py
--lanes 4 --check confirms that they match.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -485,6 +485,51 @@
     return stage, close(beams), distinct_windows(rng, count, stage["p"]), 0
 
 
+def waits_on(stage, beam):
+    """Whether the beam reads any sample of its window, for parent A and B."""
+    return tuple(any(model.in_window(model.parent_index(value, start)[0], stage["p"])
+                     for value in parent_ranges(stage, beam["cosine"], side))
+                 for side, start in ((0, beam["window_a"]), (1, beam["window_b"])))
+
+
+def case_lastone(rng, lanes):
+    # every first index lies in 7 to 15, so with P = 8 each pair n, n + 1
+    # falls past the window from child sample 0 on and no sample waits
+    stage = ordinary_stage(rng, (400, 600), (10, 40), 8, 8)
+    count = 4 * lanes + 1
+    firsts = [(rng.randint(7, 15), rng.randint(7, 15)) for _ in range(count)]
+    beams = random_beams(rng, stage, count, firsts)
+    assert all(waits_on(stage, beam) == (False, False) for beam in beams)
+    return stage, close(beams), make_windows(rng, count, stage["p"]), 0
+
+
+def case_lastrand(rng, lanes):
+    stage = ordinary_stage(rng, (400, 600), (10, 40), 8, 8)
+    count = 8 * lanes + 1
+    firsts = random_firsts(rng, count)
+    # From group 2 on, lane 0's beams before the last full group and parent B
+    # of the last lane's beams before the one of the last two full groups
+    # read past their windows and never wait, so that those lanes have room
+    # for the last descriptors while the groups before them still wait for
+    # their parent beats.
+    last_full = count // lanes - 1
+    for group in range(2, last_full):
+        firsts[group * lanes] = (rng.randint(7, 15), rng.randint(7, 15))
+    for group in range(2, last_full - 1):
+        other = group * lanes + lanes - 1
+        firsts[other] = (firsts[other][0], rng.randint(7, 15))
+    beams = random_beams(rng, stage, count, firsts)
+    assert sum(waits_on(stage, beam) != (False, False) for beam in beams) > count // 2
+    return stage, close(beams), distinct_windows(rng, count, stage["p"]), 0
+
+
+def case_spaced(rng, lanes):
+    stage = ordinary_stage(rng, (400, 600), (10, 40), 32, 64)
+    beams = random_beams(rng, stage, lanes + 1)
+    assert max(reads_needed(stage, beam) for beam in beams) <= stage["p"]
+    return stage, close(beams), make_windows(rng, len(beams), stage["p"]), 0
+
+
 # saturation cases
 
 def saturating_beats(stage, beam, pair):
@@ -718,6 +763,23 @@
      "Two groups in which child sample 0 reads parent index 7 of A and 0 of "
      "B, so that the A contribution waits on beat 1 of A while the B "
      "contribution behind it is present."),
+    ("lastone", case_lastone,
+     "Four full groups and a last group of one beam with N = 8 and P = 8, in "
+     "which every first parent index lies in 7 to 15, so that each beam reads "
+     "past its window, never waits and gives zero samples, for a last group "
+     "that arrives while earlier groups wait for their parent beats."),
+    ("lastrand", case_lastrand,
+     "Eight full groups and a last group of one beam with N = 8 and P = 8, "
+     "random first parent indices in 0 to 15 and a different parent sample "
+     "everywhere, so that most beams read their windows, for a slow parent "
+     "port that lets groups wait while the last one arrives. Lane 0's beams "
+     "of groups 5 and 6 and parent B of the last lane's beam of group 5 read "
+     "past their windows, so that those lanes have room for the last "
+     "descriptors while groups 5 and 6 wait."),
+    ("spaced", case_spaced,
+     "One full group and a last group of one beam like basic, for a "
+     "descriptor source that pauses while lane 0 waits for its first parent "
+     "beat."),
 ]
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -19,7 +19,7 @@
 
 NAMES = ["workload", "basic", "drift", "mirror", "refused", "badwindow", "stall",
          "partial1", "partial3", "geometry", "starved", "negative", "short",
-         "stallheld", "ringedge", "holdorder",
+         "stallheld", "ringedge", "holdorder", "lastone", "lastrand", "spaced",
          "clipall", "noclip", "clipnear", "clipxhigh", "clipxlow", "clipyhigh", "clipylow"]
 NAMES += [name % lane for lane in range(LANES) for name in ("clipfirst%d", "cliplast%d")]
 RANGE_TOP = (1 << model.RANGE_BITS) - 1
@@ -524,7 +524,7 @@
 def test_case_follows_window_rules(cases, name):
     case = cases[name]
     stage = case["stage"]
-    if name not in ("geometry", "stall", "stallheld", "ringedge"):
+    if name not in ("geometry", "stall", "stallheld", "ringedge", "lastone", "lastrand"):
         for beam in case["beams"]:
             assert gen_cases.reads_needed(stage, beam) <= stage["p"]
     if name not in ("badwindow", "stall", "stallheld", "refused"):
@@ -545,6 +545,20 @@
         assert stage["p"] >= 4 * span
 
 
+def test_last_group_shapes(cases):
+    lanes = cases["basic"]["lanes"]
+    for name, count in (("lastone", 4 * lanes + 1), ("lastrand", 8 * lanes + 1), ("spaced", lanes + 1)):
+        assert len(cases[name]["beams"]) == count
+    for name in ("lastone", "lastrand"):
+        assert (cases[name]["stage"]["n"], cases[name]["stage"]["p"]) == (8, 8)
+    # no beam of lastone reads a sample of its windows, and most of lastrand do
+    stage = cases["lastone"]["stage"]
+    assert all(gen_cases.waits_on(stage, beam) == (False, False) for beam in cases["lastone"]["beams"])
+    stage = cases["lastrand"]["stage"]
+    reading = [gen_cases.waits_on(stage, beam) != (False, False) for beam in cases["lastrand"]["beams"]]
+    assert sum(reading) > len(reading) // 2
+
+
 def test_drift_and_refused(cases):
     drift, refused = cases["drift"]["stage"], cases["refused"]["stage"]
     limit = gen_cases.largest_offset(drift["r0"])
diff -ruN a/tests/cases/index.txt b/tests/cases/index.txt
--- a/tests/cases/index.txt
+++ b/tests/cases/index.txt
@@ -15,6 +15,9 @@
 stallheld  The stall of case stall with two more groups queued, so that after the abort a parent beat and a descriptor are still offered, for the port flush.
 ringedge   P = N = 1024 with parent indices that follow the child index, the first group starting at index 15 and the second at index 0, and a different parent sample everywhere, so that a beat of the next window admitted past the end of a window overwrites samples that the next beam reads first.
 holdorder  Two groups in which child sample 0 reads parent index 7 of A and 0 of B, so that the A contribution waits on beat 1 of A while the B contribution behind it is present.
+lastone    Four full groups and a last group of one beam with N = 8 and P = 8, in which every first parent index lies in 7 to 15, so that each beam reads past its window, never waits and gives zero samples, for a last group that arrives while earlier groups wait for their parent beats.
+lastrand   Eight full groups and a last group of one beam with N = 8 and P = 8, random first parent indices in 0 to 15 and a different parent sample everywhere, so that most beams read their windows, for a slow parent port that lets groups wait while the last one arrives. Lane 0's beams of groups 5 and 6 and parent B of the last lane's beam of group 5 read past their windows, so that those lanes have room for the last descriptors while groups 5 and 6 wait.
+spaced     One full group and a last group of one beam like basic, for a descriptor source that pauses while lane 0 waits for its first parent beat.
 clipall    Four groups with N = 64 on extreme samples. Every beam has a saturated contribution in its first child beat, so every lane saturates and SATURATED is set. The stage has more beams than the lanes hold, and with the child port held a descriptor and a parent beat wait on their ports for the abort and the flush.
 noclip     Two full groups like basic, with |I| and |Q| of every sample at most 23,000. No rotation reaches full scale and SATURATED stays 0. The largest |x| or |y| of any contribution is 682,846.
 clipnear   One group in the boundary form, with cosines of +1, d_A = -1 and d_B = +1 sample, a whole R0 and windows of small samples. Every contribution of parent A turns by the phase E544h and every contribution of parent B by 1ABCh. A search with the model found four samples whose last micro-rotation value x or y lies just inside a saturation limit, and each fills one window. Parent A of descriptor 0 holds (25995, 19949) with x = 863,361 and y = -1,380. Parent B of descriptor 0 holds (19949, 25995) with x = -1,380 and y = 863,361. Parent B of descriptor 1 holds (-25967, 19987) with x = -863,388 and y = -135. Parent A of descriptor 1 holds (19987, -25967) with x = -135 and y = -863,388. No contribution saturates and SATURATED stays 0.
diff -ruN a/tests/cases/lastone/child.hex b/tests/cases/lastone/child.hex
--- a/tests/cases/lastone/child.hex
+++ b/tests/cases/lastone/child.hex
@@ -0,0 +1,35 @@
+// generated by model/gen_cases.py; do not edit
+0b57300000000000000000000000000000000
+1b57300000000000000000000000000000000
+0a27700000000000000000000000000000000
+1a27700000000000000000000000000000000
+002dc00000000000000000000000000000000
+102dc00000000000000000000000000000000
+0c4c900000000000000000000000000000000
+1c4c900000000000000000000000000000000
+0953000000000000000000000000000000000
+1953000000000000000000000000000000000
+02f4500000000000000000000000000000000
+12f4500000000000000000000000000000000
+0baaf00000000000000000000000000000000
+1baaf00000000000000000000000000000000
+05b6b00000000000000000000000000000000
+15b6b00000000000000000000000000000000
+0d24400000000000000000000000000000000
+1d24400000000000000000000000000000000
+0032f00000000000000000000000000000000
+1032f00000000000000000000000000000000
+06d8a00000000000000000000000000000000
+16d8a00000000000000000000000000000000
+065c600000000000000000000000000000000
+165c600000000000000000000000000000000
+0f03e00000000000000000000000000000000
+1f03e00000000000000000000000000000000
+04f1500000000000000000000000000000000
+14f1500000000000000000000000000000000
+07d6c00000000000000000000000000000000
+17d6c00000000000000000000000000000000
+04c3400000000000000000000000000000000
+14c3400000000000000000000000000000000
+02a2300000000000000000000000000000000
+12a2300000000000000000000000000000000
diff -ruN a/tests/cases/lastone/descriptors.hex b/tests/cases/lastone/descriptors.hex
--- a/tests/cases/lastone/descriptors.hex
+++ b/tests/cases/lastone/descriptors.hex
@@ -0,0 +1,18 @@
+// generated by model/gen_cases.py; do not edit
+01ff0862d5cf8bf5
+022b07ce89dcec68
+01fb08680b7364c5
+0217081313243b24
+022807ce54c0ce5c
+01ef0898bd1726f4
+01fc0862eabf991b
+021c07f96dac789c
+01fb085749138845
+021808000cbc4322
+02010855b62bba7e
+021f07e5971887a9
+021f07ffc0f881ff
+020e08153c542a11
+0203084df5b3d7fe
+0201085530d3b18b
+422707e4a88cbe91
diff -ruN a/tests/cases/lastone/parent.hex b/tests/cases/lastone/parent.hex
--- a/tests/cases/lastone/parent.hex
+++ b/tests/cases/lastone/parent.hex
@@ -0,0 +1,35 @@
+// generated by model/gen_cases.py; do not edit
+cc052c513f9b73e503bc4e8c8a088482660328710f11285549abf8d3ec01ea1f
+17757ef3639fb2179f22124b89e01834ca57d4e5fe5da4848cbf04c451c0f41e
+6701c77e40657a915ab90db4137d4feead9bd59665e9ae2eaa900d729bb44c2d
+1ad3b968623abbbfc647fae877d3f0c983ea02f44816fcb248101661aa622668
+007de6bc8bd66459804c862b9ab49faf46898ea0b62aa4c8e1bc92f1c1a45d07
+b8217b624eedfb43ddbd0b34b9a9a1753474c73e94cd26b7215d3adc8a2c9c24
+5c825e8c393ba0c9a7ec4f5035844a97661dfbed9808366adb694c919af0fa1d
+4be2da2d6ca49a5ea7cc3cb950aeca304368cc451ab6ae1fabeae1c27fa7fde1
+dd16a4fa95daca34dc1c1ed17111687d9283d20004687b19f675b6d16452d89e
+cb794c9a4446ea5adf93520fc9ea5c86c41b6906a9ef61ab8809c9e9b8a26912
+2d48432ef23bc285f764aa81c5d6305c123fdfc48018f4500b6cd232cf8adf46
+2f155ec7b9b0c90033e70b10445811d1f1cda82ffbc2fa52b707130636f761af
+3b0347a374ff7c982521345b03262efe206d9f8b2fb48d6066a41548a1ae8766
+3c85867801a2d456de7f0e9084314b01c31ccd20a80282656f5226d81e8094f0
+e24e5e5c9d67c4e43433a6b20b0af255ff41fba8cfd54f9d37c22bbc11e721c9
+34bd4a3c7584aa9ccbdbd04792acc389bc3e14c0d591158ee7696fd3dedaeb2f
+a7e61e8d41b4fd190f2368222ab239087e4ca89861dd0c644c5461f0b4ed3b72
+6b70d3da0648123118981262e79e2c06fb7b71c23df918f119f6ce409d185e7c
+b0396883ab41d28ffa4ea2b4c771ddafddaedfe124ca10a79b823d7dff031e99
+fa44663f4e3cf2223b2a494caf558184342365136d9a72494f8c5d6d56cad347
+b5a947f9cce863a041f3a5f8c90a72ee420f14f4756b2e51b6dcbdee306d6f69
+d86687be10335a4994f633a050f1e521ad37b70ec05d9805ac0ddbf93e44da79
+598c7045831b51b7689602da3aa4694e1b7d1f5dbd915703e83825ffc7843094
+9f2de415e3bf3966412f1cd911ccf2a3031b437eea9219b2d3e57bab368ec0ed
+8653048b20078d66fb4c59031fa362495c1d4d9534b69fe1af9db049537537a2
+4b90b3a461af6a8aa9c35894aadd63823d1cb5a35d401ece1179ed383aba2457
+4a4b80f36028da22e4d06ab76c2b7e7411f153702a4cc9f1bb2f2e561b3e07f9
+4dfc59cd50607bf3cef580c1ae7d220c0ac9970fed8a59572cf38b8b8fa5f77e
+3a55dd214fb86241f17474cc3ac027aa3cb7a516e7150e66bf7162b3bb67a948
+b802a8898c1fdb38fb5d8dcb169ff56c70937bd426f51da7185a55db7bec5549
+3fd72c407ff91c58fdaa988651e1390ca00727a120576e3801316fbaed8116f1
+58b030d30d55ee9971279dee7d332ac711717064d99b9a78b4e5dfbbaff69c4a
+04c0d470fa57b1acf874730e8e23c40e33e74004c279df7e84da23a8ecde6814
+58a1389035ae6306ea5ac8547b891f075e671975e4cb8cdbdf0fe741dd27e1ba
diff -ruN a/tests/cases/lastone/saturated.hex b/tests/cases/lastone/saturated.hex
--- a/tests/cases/lastone/saturated.hex
+++ b/tests/cases/lastone/saturated.hex
@@ -0,0 +1,35 @@
+// generated by model/gen_cases.py; do not edit
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
diff -ruN a/tests/cases/lastone/stage.hex b/tests/cases/lastone/stage.hex
--- a/tests/cases/lastone/stage.hex
+++ b/tests/cases/lastone/stage.hex
@@ -0,0 +1,12 @@
+// generated by model/gen_cases.py; do not edit
+00021678
+00000008
+00000008
+007fe338
+00001fe5
+00eec2de
+00000011
+00000004
+00000000
+00000022
+00000022
diff -ruN a/tests/cases/lastrand/child.hex b/tests/cases/lastrand/child.hex
--- a/tests/cases/lastrand/child.hex
+++ b/tests/cases/lastrand/child.hex
@@ -0,0 +1,67 @@
+// generated by model/gen_cases.py; do not edit
+0f9c31efcf84e1ce4d14227600d602ae43255
+1f9c300000000f46402c6e410d76cdea41cff
+097c800000000000000000000000000000000
+197c800000000000000000000000000000000
+0a95100000000ee1efcea19e9db521c255fc7
+1a95100000000000000000000000000000000
+0c66f3dd8ce2e0760f094003d155bfe900ac8
+1c66f00000000000000000000000019fcdef8
+0f2c00de2ffb02506d658e5700cf7ecb63002
+1f2c0000000000000000000000000e354eabb
+07e84fc7bdba8ee5dfd5832babbb20372dd98
+17e84000000000000000000000000012b0f9a
+0316b00000000000000001c1f0116016e3878
+1316b00000000000000000000000000000000
+051270000000028dd3ad4d74c40003728ebd2
+1512700000000000000000000000000000000
+02c1e00000000000000000000000000000000
+12c1e00000000000000000000000000000000
+08b830d86c1241e39f080f4e44000e070d7d8
+18b830000000000000000cc20f55611b23336
+04b4500000000000000000000000000000000
+14b4500000000000000000000000000000000
+0631e18aad9cacde004e625e2ddc221d72429
+1631e0000000000000000f48d306c177225af
+0da4200000000000000000000000000000000
+1da4200000000000000000000000000000000
+0e97c00000000000000000000000000000000
+1e97c00000000000000000000000000000000
+0745b000000000000000000000000f885fca6
+1745b00000000000000000000000000000000
+0ad2f00000000000000000000000000000000
+1ad2f00000000000000000000000000000000
+0e19000000000000000000000000000000000
+1e19000000000000000000000000000000000
+0727500000000000000000000000000000000
+1727500000000000000000000000000000000
+0ba5c1240e968cff5087e4aaaebbccc201502
+1ba5c0000000000000000000000000d6b39e0
+08086fe0efae43654fc581639c000d6b60f9f
+18086000000000000000004570776e7e8efb4
+0623100000000000000000000000000000000
+1623100000000000000000000000000000000
+025440c501590ef56234e4e16fbcb18fded58
+125440000000000000000df551f361c8a0dd0
+0fdaed5600e423cd8db9c28ac3743dfb805c8
+1fdae0000000000000000000000001501e47d
+0bafd0000000000000000c911f680eda0f806
+1bafd00000000000000000000000000000000
+042ab00000000000000000000000000000000
+142ab00000000000000000000000000000000
+0d61614cc3bad278200d2333eeda8107c231c
+1d61600000000000000001d6c20ee16f60283
+070891e3d00be400020e43a40212bd5b9e3ec
+1708900000000f1543c042202d49c3a74ea40
+0e39500000000f1ea11b23f8cf28e185ec186
+1e39500000000000000000000000000000000
+08c191544227a1ed410ae270b0d9a0c85f9d3
+18c19000000000000000000000000e7bed7d1
+07be400000000000000000000000000000000
+17be400000000000000000000000000000000
+0c8fce17ae74d08b000b4e1a4f20acfaa25a8
+1c8fc00000000169bd878eb5712fa18d6d531
+096f60000000000000000fe480d52049e1611
+196f600000000000000000000000000000000
+0df58c748060bc8a20896efa4e2eb0434e7cc
+1df5800000000000000000000000000000000
diff -ruN a/tests/cases/lastrand/descriptors.hex b/tests/cases/lastrand/descriptors.hex
--- a/tests/cases/lastrand/descriptors.hex
+++ b/tests/cases/lastrand/descriptors.hex
@@ -0,0 +1,34 @@
+// generated by model/gen_cases.py; do not edit
+02400953e70f6323
+024c08ba5f20ccdb
+023a096aa5474b68
+024b08eb19bc9584
+02430917cb002be9
+023c0965fa136f7b
+022e0974c5af286f
+0243090d449fc9ed
+023c08f4b07bfb28
+0237097e2e0f39c3
+023f092d2d17b0ec
+024d08e18c78acad
+022c096f690b0e9c
+022f097ba5f30005
+025408b9d16cc14c
+025308a6b4bccb7f
+024e08a38640d6d7
+024f08bdc9d48dcd
+0245093ae973bef0
+023f0942021bcab3
+0234093588c788a0
+025d08b09510f75f
+024b0917f6b81935
+024908e2ebf48a4f
+0231095d0aaf5488
+02470927585bcbd8
+023c0969c2272dfe
+0244091b8e540fd3
+024a08f2306481bf
+02350951ef932df1
+0249091f23f3e08f
+024f08ce5bd86eb6
+423f092f7d63e968
diff -ruN a/tests/cases/lastrand/parent.hex b/tests/cases/lastrand/parent.hex
--- a/tests/cases/lastrand/parent.hex
+++ b/tests/cases/lastrand/parent.hex
@@ -0,0 +1,67 @@
+// generated by model/gen_cases.py; do not edit
+0adc09d95d9ecb0878f29040f347ab19042de79e3b029252237105ad9eefe89b
+d7ed66032ba1b8a4261b344851c259feb951b2e3c34ca5b64eb086a2aa82bd07
+027eec5b5fb000f4ab2894794f9995f8153f2af18c924838dafa25e4bf67030c
+0775372d8a3f9f558cc38d1f5d671385c51837b519e9018068cbb5cbe1f8332a
+62f2ce57fbaa224bc496613d718b14d2b3c8be948b1c009f0ed69a393ec282c7
+3de5a760ad17714f8de01f70ef1a71c0c972ea9f5539c0d730cb2f52bed38b5f
+c45b521f4875fb70c549f44e5ccb854f042c5538dc9c801f709c6471433ebe53
+d6e6a42d9a855f8ded1581e6e4e26b40344e9f8d94be3a4296336826fb763139
+a00534ca22bf0d50c62e8340cb5fe60fb5962ce296e967701abb5489fc3ce3e8
+9ee4fd0e220d28af3fac85980b1f4a25d5314932f5bad94e3d0ff6e24974dd89
+5a5c1642a0645e51cdea24a1e27e97b320254282c37abf1dccfbe1946f8daa3b
+493de13dc595af6a7835810ecd897dfc6ac72fe4cd0df94f9f8c38491d823845
+b51cdebd05927ff70c5175e610e5600fe6c49a08dd5ecdf45b124abc3f0cbded
+6f406768330a9bbdea98bb8b8a2217a1b3461f980f04663a6911418896c5cbf6
+947380a8f7f676e03328c18d27467aaf3215dd10788f4d03b51737882b3f3122
+b84d83365eaf863f8e2f1d91aaff477940f9e8563fc11622e19827a318ff9a68
+2c4b0469745c45db66c10de55df23f2215547299ec05ed735d4a7c35c8dc6de8
+bdfa60c57b6404938b07be13fc7eb0139d4b7a7f87c8f13345b908c65c5b0345
+d998dfca76ad3824abf38af2da89dad0a86fcda88d525e33428f3bb2b72ccb3e
+00479ac0b64eaa03d01b70417f6bd8ff9643be24576bb0e4c136caf079f2bfb9
+25819677152fb3a66c0c8e6a8dff16dd1c8d1319a4c3cc15ea55e8d04ccf97cb
+5382cdf35a7a8116345f714165ad038584bb9e43af51641e0088b2566affeff4
+27ab33bd2006a516c2d742fe951c9801c0211c79b86c576eaf52a0131e6bd761
+e245286795f653745a4d606ba10bac106a2b7d651e3404b3da0a6f867d7cdb8c
+e41d1573f58af12b0991a4fe33231085b605e7047db0bdf41689da0771b9dcfd
+1c65bf54797d9d0311c9fc1d84e4817cc03457c25e3f932c48cdb97607ddecb8
+b2b63ed3e72e3d799fdab2ea7ba0323db9359781c559435ba6ac88f9ff157c89
+bdf4a438584fb71f2b686212b68d05c989c6da16c0fa3ba3a21e820c3fff22a5
+e90bcc38e96a6210693057407a7910be00eb19d63d87996ac244acd23e907db9
+ec0dca7e9af072f8cbf4e5dcfe4d54eef82edc8c0cd3bf4f6512f6ed7f3f128a
+2c90dceee395fab78a5a6ffcefbefe59963f133693f66750abcfc65dbda293d0
+c939cef3ad8dcc3cb16f3df32fb1b34a35659315a78df30280a46fd3785dde69
+32db44388ede67b22fd8eb4de33fb8d1c36236f28f64ea0ecd28ba2bca4d0b8f
+fb8462e0ae1e0d4ff5c62dc8df2b0f9f4f0d8ae26d073222bceb44cd858436bb
+f00883eae6e3e11b524565043f5a0d5ef52856d7121bbb1cf7e8b3e0baf87cab
+07cc1248d49bd6b3ff5ef124d63f66707e2c6ba5031fa6432516d7a48ae22a72
+7494a277ad0b76f452e7f42a47872e1ea6c629cfdd99acfec4c78083ec52c174
+ec826d2c3638618f4416348e278a68c7bc014e12234fab327c03d5496130df6a
+9fe967ea8c8a1a2f500320aed0d28a0e901841f123b4cc19721b897edac55e37
+ff45a74e2aa04de032e61f0a3fff7ca951bfac0ff74ec0dd76f1058fc5f02a6f
+be5a76351275ff2b69438f3a1c3474f1fbc0d8094ff17287759f363bbd774dd3
+c0c5693d785062fe9159db2aa5278e80290793184b9ded6e8ff212decc633ae2
+653f448922a758a5e687f79f563612dcb1dfcf3461b513d25d0a6cbb7d1ba51a
+ac50638217bd6f8aa952b4258db2e5832ded72b97d05b0a834d2764c9be8c92c
+fba943279795f26777922c88d80bcbe0bb3f74295f3ac15af9c9b8b9911b3aa1
+95b81cd8b4bac6242227758ac87f0704a7ddfea7460a4821dd7de6486034efd3
+292fbdd3a83f2aa42b7ff76b2b127e02cb6512b69bdafcd1b65fcffd82ccef3e
+a41a6d3f0e8418ec8cbb5ed23e0f1c7a91c92ba8eaa0bc00e366d6e6c2ddfafe
+d38b8a64bf8a153566c6282ee6d41d39e76321bea001caa42292e1dcfe97618c
+17495a617b61d4d1f69292326e759217d42d6e6c5abed43f7f28c30206621f8f
+e5f1288a16e9859924ea884702eb390fb7c55cf0c9b1d357e156ab5668713233
+705420d1905c93fc81a63753a38b5e940590e6fab7ab48fda60c5ab96793e8b1
+cd89fcc8a656a532116d0de4b703dbee1155a080b6b9e4b046660d4f3cd99ff8
+21e9d9f4dec168771cdd1f7ca0886dca3e933ce6599643ccc19c411b2666533e
+b6bd91ff99fdba474826750ff0827d85e5b22e6085bd641e97254ebf6c26b7c8
+635ceee689df957d4f9ad9e6b130d8133e3c571e9971f23c5bba564683794f44
+5e567ccb52d6c153033fb5b402b2be4ae9939d3bea4941df9ae41a32abe75b68
+2d14cdc422abaad7e5b7ed066383e9f0971e1658fe3ab4567461b1844ef00308
+c8e005100232553e456d5fe0ab1b15a40619aacc4b0edb97f9318be64e2d9349
+86ca8928801397c49b837ce037a51c4d78a18a54a10c6f62185baab5504298c0
+349fccfa1f1dc859ef33391fcbe3cf02f9324659e4327663efb51c39869fcecf
+34d084980d82e1055fc333e91eff1376f916871ca75b4be181789c935a5ac8f8
+48b4ae5a9f5197875c036fd14e76931ce3bf2a6d3fd4d74cbe7f907b8e7ece76
+5502ebe3ffcc1621402ff89b5dd556ae865f02acd495389d238eaf60c3e8bfd2
+9a4e1f39880346e1cd47e2eadcd29a03558f6aff42dc98aa0929a0c49f4503ae
+ec191e4637b24a625064eccd37b511df83981cb5b6248ddebd0bc759f7b0be84
diff -ruN a/tests/cases/lastrand/saturated.hex b/tests/cases/lastrand/saturated.hex
--- a/tests/cases/lastrand/saturated.hex
+++ b/tests/cases/lastrand/saturated.hex
@@ -0,0 +1,67 @@
+// generated by model/gen_cases.py; do not edit
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+1
+0
+0
+0
+1
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+1
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+1
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
diff -ruN a/tests/cases/lastrand/stage.hex b/tests/cases/lastrand/stage.hex
--- a/tests/cases/lastrand/stage.hex
+++ b/tests/cases/lastrand/stage.hex
@@ -0,0 +1,12 @@
+// generated by model/gen_cases.py; do not edit
+00024bbf
+00000008
+00000008
+007fe4f1
+00001331
+0049a714
+00000021
+00000004
+00000080
+00000042
+00000042
diff -ruN a/tests/cases/spaced/child.hex b/tests/cases/spaced/child.hex
--- a/tests/cases/spaced/child.hex
+++ b/tests/cases/spaced/child.hex
@@ -0,0 +1,41 @@
+// generated by model/gen_cases.py; do not edit
+09ff54670d8eb3bb7c2f6ff1ebb783d841cf4
+09ff5e92eeb2e0f38350dc7fce6ee053cbf14
+09ff5eaa600b2ff111e14e5ae01a609bee240
+09ff52de106a2095c0ee6be10ee7a01b7ec94
+09ff5f68e2492132608de43c4dc8c0e0c0756
+09ff50a7cefbe051bc61e0cebdc92eeda0308
+09ff527d0d175e21238622d303f281ec1f9a4
+19ff51f1e2d0a239ef2af29961c512818e954
+0ed88fddb0996d0281252a0c1c3a226fa158e
+0ed8831b90f2c318ace2ef712a98c0c8e1c92
+0ed88182ee6f629cff51aeb3c163a3e66f866
+0ed886406fa7f3699ed50c88c08111bdcbf90
+0ed881338d696d1460f2ec1e1b25a1a9cb9a8
+0ed88d267c7b2ef18ff170240b4e7db460f19
+0ed88fcd4b963aefc294e09bc10e81971ffa7
+1ed880fe75162bcac2560f9541b6f122d22d3
+02273f2e2138004702729cab2da66cea31b7e
+022731b18d7bcfd2ff6a8c7baecf4056cc034
+022735e3e1e3cd3c41d3c3326f2a910ede61b
+02273fba807201fdad114ed8407a60f4cc6ba
+02273f3a4180cd868e0d33f38dea422a3caef
+0227308ebe2c81f03defd3dcc1826ec043828
+0227332120fdd2710f16839f035dccfdafefc
+1227303663a58458c1040fecd3a2acd70f2ec
+098543d1e0a57ddfc2527dbde2918e95f13a6
+098541c340edeeaa3d69aed362cf624ca26c6
+09854d4f4f538f4244d721bc40564e061067c
+0985405ccd82ad350bbdec922fe7c0428fb88
+09854c06439b6cb2610aee74bdd22e2b5dd99
+09854d85c109607f2f854fa29232e0de0f196
+09854ee0cf8eee8382976d551abfb2508f1ce
+1985425a0e44e1d1ac70c0c56bc31314ce8ad
+0f728f9ccbe3ef6512254236c409b21521c06
+0f728077409cabbdb1a389e9610b2d644f2b0
+0f7285296f6e6c56eed83e1fc4482d736ffc9
+0f72803641c680f4aff54fc36d2de2a3f0bb8
+0f7280fa6efc4310fdc8a18981d84d338f450
+0f728a41cfab82d7e10101e5ceda1114212ce
+0f72801f20c9606832daeec75fc2bd85007ce
+1f7282fa4f34c2b98e3dcd110c5161376324c
diff -ruN a/tests/cases/spaced/descriptors.hex b/tests/cases/spaced/descriptors.hex
--- a/tests/cases/spaced/descriptors.hex
+++ b/tests/cases/spaced/descriptors.hex
@@ -0,0 +1,6 @@
+// generated by model/gen_cases.py; do not edit
+024c09367fd41167
+0241098fb6236cd5
+024c08f089cc5bc2
+024d09566153e1ed
+424d095bdca3cabd
diff -ruN a/tests/cases/spaced/parent.hex b/tests/cases/spaced/parent.hex
--- a/tests/cases/spaced/parent.hex
+++ b/tests/cases/spaced/parent.hex
@@ -0,0 +1,81 @@
+// generated by model/gen_cases.py; do not edit
+d6464dc13841ff1655af848361ded132b483fa9fa091d262286670c6b9d4e255
+af34161270a20a45d021064935fc187de8987234b5e11aec81daf822bdb08dcb
+6d8e3e657464f7a377b5694009809238edfefafa5cd50f093f182fdedd9fdf81
+c2ab17d028e4df940371f7b3c0e39b681c607fda86664694401e2828bf3aff55
+88d42875bf4a7ff8fb1a1f9573a442ea39a99364b314d3b690c6b07c905f0883
+c28f6dd55719cf2d3fdcd4c6576ca6d51f3a9e5b2d9c968929544342d77296c7
+caa60114b70c6b3d18235b4f6e1b573484b72b1a2a66d94bab1f7ce9e897a6e9
+27ed2b052b70ebdb9c57073744cefd16121b96b76a9973febeee917cdfd151cd
+ff394d795e1ec6693de5f6a2487b5daf4e6c429c0275be3e97e7598008e972ed
+c89e85a24605f14cd0edca3c68f176885fcf0c40e26bb0425aebed559d957286
+fbaed304e9ec708e1e64ecf1d8123ca0582cce066630b8c4d4bb16d25cf95506
+31dab86e753e6fb5ad8a9d096e362d0612eb8a3f7c1461acc5c2c48f6824e13d
+d3212398a5914fbea978717015201ca6ada714441264417597939ec23def2092
+8fa8f3c57679cc7d687f70e25a2453603cdbcd435e96b8be65b26be82dc4f3d1
+5e7df4fc4fbd87fbae06acaa40cb3a1141f0d0a06117bb0fd92af54d38c4df9d
+4f6e2593911f1cba5395e565c5dd92d3f0d603ae614899813d1e376e17f53cf4
+d546656bd141bcf3d0d18dff66dd1f630c22667d50e04bb72cdf67ae4cff93a2
+ed509c8871444d99b4d6b7a9d517f11d4cf60ba3473aa9ffca467a48c6f1fe84
+074feb64f05223699e6402290983aaded2a6e5821d3ebcf277a68646e7031af8
+66f2a43dc2fc1d2c8977ba74fdbbc796ac85e0969b28482b6737350dccd2305b
+5fd3d76403ee49649d883e02144bba50aeb815b07bab69cc0f9d92bb5531d5a7
+10a3bf720e82607b963a25b84a5d497d420644f499c7a62df233d0b4e8136869
+a8715d63ae6fffa90b321d9d3215379f50965e084375eea9eda8e413f04caf04
+7d787b97b10f88ee94a994fc3f38b89ae1b490c5671c2bbd4e52de5eb507dda5
+7034144c50990f2e41683441a3d31c912a429979c7063ce8234ab01581285fad
+9f44d8267b7af4dee9eb83706582a50fdabf95dcbbf5a42602d5bafef9c91ecd
+0fd388d543e1d7dbcfb8489b1f2ab9e6738fe6884c83e4c09cc84a9e44cb8e56
+1c0809109fee1009a584e82572219dc94b049f7495370278ffc6b2ed47067226
+fb8c30c7340d5dc60277fd9b5e51c236b33c8ce0669ca1c6484bd6376a00e75c
+6eb205b17eb21d47aad25ffeeb95611734dfb75b1224771cf9d3366da5cc171a
+8b9f5acac99b51954f6e25b28ad8fd743c96b3eba9d67ba0a48fdbc96740a8cc
+21c6652ac911c6184202ce1556ce2156b2bf711194c1a2dca59dcb569a589bbb
+3b6afd064ca09dd447e37828080ac51eb6cbe4829acde24f8729e785831175b7
+9aa6886eea1a2546d88b6a959373feba1cc7e14547508d4cf5fcdebebf734e6f
+ee3319cc2992548263599742318e1155c477959e3f42b7584cc68a4a6d115546
+4589f4043c6ecea1f589f5847b1a5ff972118894e7e800f0a12cc4d4596d58b6
+1107ed4a4f23d06eafbf1b24eda84f8f62858e0e8295b0e22baeb031cee5c698
+b1071bf8b632d31b6b95c2c4f8d9bd27747a145026bac29cd2df3ed9a5bc8430
+7b6ef71ad2c9d6550856ab866da0f60d7e93604f0219ec516f4807f403c1c777
+4929fad3620a9288580144c0edaad581296ae0738d4d40dabb0a89117e09d1a3
+10d4f0d8866a43d5775dadd5df891ba4d98189c481cfd9d1e28216cea3d8c824
+8f2b49f14e0dfdc26504b67e3219f6fb2a1a62ac44a03ce1185719b407545b66
+540f6a6549141f6774ee372f74061b4e59a9ac3e3192eb0d67c7ea01a9b4d32d
+9a2bb3617838e30c0f4ba4dad05b4a3e166b8c858ff65f97a98cfdeb3fee36c1
+65c8e79c395a06da46ec752c95ce2fc627729bb344dbce7c005506b176f93806
+57a48a4c4077740e98c8be95492c98f90c18c4e0f56ce7f4611508b928b2a016
+06e835eb10d98439031a27802244930c0669665fd2681bed4def82c92dab951f
+47c07f5e75f7e42933ec2d95cf3b41fc30952bf429e153d4754f69e104bd767f
+2d23afd815486eb81d47a09731a8aca122d6378d0483a6e445d492cd4354cfd2
+fac8f6583af6b2368309bb14ec047c408e861cff4d3b850aea205c5c3ed44f05
+741252747eef57fb26f2da40301889b6adfb5a8a491f0cb2ed406056f6ea8ece
+cfda850cd2fee914372a0fcdaabc7a590a82d6a1304bd50ed50d64bfa9bc13ee
+17ded84c05eade1e61b9ee2244988c930caaeeee4a6d215475112f5c7783d2b7
+b1f2dc66e7e24115722e58230c76a0b0e9195579c143e88351f60cccc658e542
+1b19ae4b476ead30e43c38b682d8dc3114bbad8862d555fc466a845cdb68c092
+843bdbb3aaea1317846e741ae9fb17fe91fd08cd70315dda643b81ba0ff4089c
+629d08447c37e2671d81de700e8e9b919530dbb00b876fd5fa2fae3c3cfc2c4c
+48deb8156f0a367b2c8f976fe5f25cfac4b8b0cba226e6320edee7081ed090fc
+b31f2c8487d66cf059cdc8d2ed6c57bb1270486f93745caddf557ba304e0de95
+c3f62ea93baacddebe6894bbd992a927c88a49140d24fc9d75fceebac709a01c
+f3319335911dbf3a21bd13780f48425155df836ddc9688482ae7a455c5c30092
+5af949eea046011fcbdc8b60be1fb567b3ed10f9000d4706422aec2c74de369e
+e31980cd6c4ddec8173aae5d51345eedb9c1786a8d7048db3bc1257569b7b9ed
+907ed62f9666a6ea716c3ed146a37caf9fd43ea1feb3b25482fcfb0b3e112b29
+d343a9ea1066b5a95d1d788f8bc4bd73a09986c97a4bafb4d9da1059a4438720
+b8a31ce8ace541c77522da594c4efd62bd0023d4b8982753c0b63bf41af60ffd
+a888b845a89b12f6341eddb1ada12795d04dd76cebbc70e5fc8cbcd7e2ee7594
+9829919dddec3e909259e0f72f4298451ab5831656dccf5662e62cf38df2d8a9
+7008ce2aa80f9b3ac96d4267b41b38aeabc9a66258425b87213f58ebec86218c
+6b5bf7e59d3de97e67869dfecb3501bf5c63a384951a761137352284c7c0940f
+9ce0c3bfc8ce1e9af0fe40404e12b255ae7c8d7558cbb48c33b7a2c1d2f9cd00
+cca3da833bf16447fc9c6e0a67ca9a56bcf132f332a0e1b9f535ba8dc87051d3
+c5b278e863a142dd59f55fb9c194a40a50275f7076b02c408ef8e2fbdce9c2a6
+d3bd2640fb96aa15f17787b2feed6c65fc775b04fdebe6007b7deab0701980cd
+5057f2730e346139f7e24a31d541b8726936cf28832cbc9181babb4403180bd9
+c884312fcfba2ecd36c8ece9f0791cb3854204b2bede9d7d0275c95a23cc30a4
+8c8c5dbc1caa2d7a98da825dbe00921588f092aeed8fd4331351dc627ccfdcd4
+492b19f0de3efb197c604fa8bb198bfd9ef2df3bf9e7f08c380bcdc043827839
+c59d3c0ce8bde413f3d64a7ca4b9b30a780bd1b969d9b1c825479c417c15ab52
+fce83954d55bf982234638245ff2199b54c460e898993dd1c6ad6d11354d0436
diff -ruN a/tests/cases/spaced/saturated.hex b/tests/cases/spaced/saturated.hex
--- a/tests/cases/spaced/saturated.hex
+++ b/tests/cases/spaced/saturated.hex
@@ -0,0 +1,41 @@
+// generated by model/gen_cases.py; do not edit
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+0
+1
+0
+0
+0
+0
+0
+0
+0
+0
+1
+0
+0
+0
+0
+0
+1
+0
+1
+0
+0
+0
+0
+0
+0
+0
+0
+1
+0
diff -ruN a/tests/cases/spaced/stage.hex b/tests/cases/spaced/stage.hex
--- a/tests/cases/spaced/stage.hex
+++ b/tests/cases/spaced/stage.hex
@@ -0,0 +1,12 @@
+// generated by model/gen_cases.py; do not edit
+000255d8
+00000020
+00000040
+007fd852
+00000bea
+008f16b8
+00000005
+00000004
+00000080
+00000050
+00000028
