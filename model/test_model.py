import os
import unittest

import gnn_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


def frame(trigger, words):
    stream = [(0, model.header_word(trigger))]
    stream += [(0, word) for word in words]
    last, data = stream[-1]
    stream[-1] = (1, data)
    return stream


def layer_of(superlayer):
    return 6 * superlayer


class Arithmetic(unittest.TestCase):
    def test_saturate(self):
        self.assertEqual(model.saturate(127, 8), 127)
        self.assertEqual(model.saturate(128, 8), 127)
        self.assertEqual(model.saturate(-128, 8), -128)
        self.assertEqual(model.saturate(-129, 8), -128)
        self.assertEqual(model.saturate(40000, 16), 32767)

    def test_arithmetic_shift(self):
        # -5 >>> 1 is -3, not the rounded -2
        weights = [[1] + [0] * 15 for _ in range(4)]
        out = model.mac([-5] + [0] * 15, weights, [0] * 4, [1] * 4, (False,) * 4)
        self.assertEqual(out, [-3] * 4)

    def test_mac_saturates_after_shift(self):
        # 100 * 100 + 50 = 10050, >>> 4 = 628, saturates to 127
        weights = [[100] + [0] * 15] * 4
        bias = [50, -20050, 50, -20050]
        out = model.mac([100] + [0] * 15, weights, bias, [4] * 4, (False,) * 4)
        self.assertEqual(out, [127, -128, 127, -128])

    def test_relu_and_score(self):
        weights = [[-3] + [0] * 15] * 4
        out = model.mac([10] + [0] * 15, weights, [0] * 4, [0] * 4, (False, True, True, True))
        self.assertEqual(out, [-30, 0, 0, 0])

    def test_extreme_operands(self):
        # Sixteen products of -128 * -128 plus the largest bias stay inside 22 bits
        weights = [[-128] * 16] * 4
        out = model.mac([-128] * 16, weights, [32767] * 4, [15] * 4, (False,) * 4)
        self.assertEqual(out, [(262144 + 32767) >> 15] * 4)

    def test_aggregate(self):
        self.assertEqual(model.aggregate(0), 0)
        self.assertEqual(model.aggregate(7), 1)
        self.assertEqual(model.aggregate(511), 127)
        self.assertEqual(model.aggregate(512), 127)
        self.assertEqual(model.aggregate(-9), -3)
        self.assertEqual(model.aggregate(-1000), -128)

    def test_scatter_saturates_at_16_bits(self):
        self.assertEqual(model.scatter_add(32700, 100), 32767)
        self.assertEqual(model.scatter_add(32767, 0), 32767)
        self.assertEqual(model.scatter_add(100, 27), 127)


class Formats(unittest.TestCase):
    def test_segment_word(self):
        self.assertEqual(model.segment_word(5, 700, -2), 0x4FEAF005)

    def test_trailer_word(self):
        word = model.trailer_word(1024, 512, True, True, False)
        self.assertEqual(word, 0x80000000 | (1 << 22) | (1 << 21) | (512 << 11) | 1024)

    def test_node_word(self):
        word = model.pack_node([1, -1, 127, -128], 0x1FF, -256, 9, 1023)
        self.assertEqual(word & 0xFFFFFFFF, 0x807FFF01)
        self.assertEqual(model.unpack_node(word), ([1, -1, 127, -128], 0x1FF, -256, 9, 1023))

    def test_raw_hit_and_edge_words(self):
        word = model.pack_raw_hit(517, 3, 300, -5, 57)
        self.assertEqual(model.unpack_raw_hit(word), (517, 3, 300, -5, 57))
        self.assertEqual(word >> 40, 0)
        edge = model.pack_edge(511, 3, -32, 127)
        self.assertEqual(edge >> 34, 0)
        self.assertEqual(model.unpack_edge(edge), (511, 3, -32, 127))

    def test_weight_rows(self):
        weights = [[16 * o + i - 40 for i in range(16)] for o in range(4)]
        rows = model.pack_pass_rows(weights, [1, -1, 300, -32768], [0, 15, 3, 7])
        self.assertEqual(rows[0] & 0xFF, (-40) & 0xFF)
        self.assertEqual((rows[0] >> 128) & 0xFF, (16 - 40) & 0xFF)
        self.assertEqual((rows[1] >> 128) & 0xFF, 48 - 40)
        self.assertEqual(rows[2] & 0xFFFF, 1)
        self.assertEqual((rows[2] >> 16) & 0xFFFF, 0xFFFF)
        self.assertEqual((rows[2] >> 64) & 0xFFFF, 0x73F0)
        self.assertEqual(rows[2] >> 80, 0)
        self.assertEqual(model.unpack_pass_rows(rows),
                         (weights, [1, -1, 300, -32768], [0, 15, 3, 7]))

    def test_coordinate_features(self):
        hit = model.hit_word(0x1FF, -3, 0)
        nodes = [model.pack_node([0] * 4, *model.decode_hit(hit)[:2], 0, 0)]
        network = model.Network(nodes, [])
        self.assertEqual(network.coordinates, [[127, -2, 0]])


class Ingest(unittest.TestCase):
    def test_words_outside_frames(self):
        stream = [(0, model.hit_word(1, 1, 0)), (1, model.hit_word(2, 2, 0)),
                  (1, 2 << 62), (1, model.header_word(0x1234)),
                  (0, model.hit_word(3, 3, 0))]
        stream += frame(0x9ABC, [model.hit_word(5, 5, 0)])
        frames = list(model.split_frames(stream))
        self.assertEqual(frames, [(0x1234, []), (0x9ABC, [model.hit_word(5, 5, 0)])])

    def test_ignored_word_ends_frame(self):
        body = [model.hit_word(1, 1, 0), model.header_word(0x7777), (3 << 62) | 5]
        stream = frame(0x0042, body) + frame(0x0043, [model.hit_word(2, 2, 0)])
        events = model.run_stream(stream, model.Config())
        self.assertEqual([event.trigger for event in events], [0x0042, 0x0043])
        self.assertEqual([event.hits for event in events], [1, 1])

    def test_hit_ids_count_every_hit_word(self):
        # Layers 58 and 63 are unmapped in the reset table
        body = [model.hit_word(10, 0, 0),
                model.hit_word(11, 0, 58),
                (2 << 62) | 0xABC,
                model.header_word(0x1111),
                model.hit_word(12, 0, 6),
                model.hit_word(13, 0, 63),
                model.hit_word(14, 0, 0)]
        config = model.Config()
        record = model.ingest(0x55, body, config)
        ids = [model.unpack_raw_hit(word)[0] for word in record.raw_hits]
        self.assertEqual(ids, [0, 2, 4])
        self.assertEqual(record.layer_drops, 2)
        self.assertEqual(record.overflow_drops, 0)

    def test_overflow_drops(self):
        body = [model.hit_word(k % 512, 0, 0) for k in range(514)]
        body.insert(513, model.hit_word(0, 0, 60))
        record = model.ingest(1, body, model.Config())
        self.assertEqual(len(record.raw_hits), 512)
        self.assertEqual(record.overflow_drops, 2)
        self.assertEqual(record.layer_drops, 1)
        self.assertEqual(model.unpack_raw_hit(record.raw_hits[-1])[0], 511)

    def test_hit_id_wraps(self):
        body = [model.hit_word(0, 0, 60)] * 1024 + [model.hit_word(0, 0, 0)]
        record = model.ingest(1, body, model.Config())
        self.assertEqual(model.unpack_raw_hit(record.raw_hits[0])[0], 0)
        self.assertEqual(record.layer_drops, 1023)

    def test_superlayer_table(self):
        config = model.Config()
        config.sl_first[3], config.sl_last[3] = 18, 24
        config.sl_first[4], config.sl_last[4] = 24, 29
        config.sl_first[5], config.sl_last[5] = 31, 30
        self.assertEqual(config.superlayer(24), 3)
        self.assertEqual(config.superlayer(25), 4)
        self.assertEqual(config.superlayer(30), None)
        self.assertEqual(config.superlayer(57), 9)
        self.assertEqual(config.superlayer(58), None)

    def test_binning(self):
        record = model.ingest(1, [model.hit_word(0x1E0, 0, 13)], model.Config())
        self.assertEqual(model.unpack_raw_hit(record.raw_hits[0])[4], 16 * 2 + 15)


class Sort(unittest.TestCase):
    def test_stable_sort(self):
        body = [model.hit_word(40, 0, 6), model.hit_word(5, 0, 0),
                model.hit_word(33, 0, 6), model.hit_word(2, 0, 0),
                model.hit_word(100, 0, 0)]
        record = model.ingest(1, body, model.Config())
        nodes, ends = model.sort_hits(record.raw_hits, record.counts)
        self.assertEqual([model.unpack_node(word)[4] for word in nodes], [1, 3, 4, 0, 2])
        self.assertEqual(ends[0], 2)
        self.assertEqual(ends[3], 3)
        self.assertEqual(ends[17], 5)
        self.assertEqual(ends[159], 5)


def bin_pair(sources, candidates, dphi_window=32, dz_window=127):
    body = [model.hit_word(phi, z, layer_of(0)) for phi, z in sources]
    body += [model.hit_word(phi, z, layer_of(1)) for phi, z in candidates]
    config = model.Config()
    config.win_dphi[0] = dphi_window
    config.win_dz[0] = dz_window
    return model.prepare(1, body, config)


class EdgeBuild(unittest.TestCase):
    def test_window_limits(self):
        sources = [(100, 0)]
        candidates = [(90, 0), (89, 0), (110, 0), (111, 0), (100, 20), (100, -21), (100, -20)]
        _, _, edge_list = bin_pair(sources, candidates, 10, 20)
        self.assertEqual([(j, dphi, dz) for _, j, dphi, dz in edge_list.edges],
                         [(1, -10, 0), (3, 10, 0), (5, 0, 20), (7, 0, -20)])

    def test_full_window(self):
        # A source at the bottom of bin 1 reaches exactly into bins 0 and 2
        _, _, edge_list = bin_pair([(32, -256)], [(0, -129), (0, -128), (64, -200), (65, 0)])
        self.assertEqual([(j, dphi, dz) for _, j, dphi, dz in edge_list.edges],
                         [(1, -32, 127), (3, 32, 56)])

    def test_no_phi_wrap(self):
        _, _, edge_list = bin_pair([(511, 0)], [(0, 0), (480, 0)])
        self.assertEqual([(j, dphi) for _, j, dphi, _ in edge_list.edges], [(2, -31)])

    def test_candidate_range(self):
        # Candidates in bins 2 to 4 of superlayer 1 for a source in bin 3
        sources = [(96, 0)]
        candidates = [(63, 0), (64, 0), (100, 0), (128, 0), (160, 0)]
        _, _, edge_list = bin_pair(sources, candidates)
        self.assertEqual([j for _, j, _, _ in edge_list.edges], [2, 3, 4])
        self.assertEqual(edge_list.comparisons, 3)

    def test_group_and_chunk_order(self):
        # Five sources, twenty candidates, every pair passes
        sources = [(0, 0)] * 5
        candidates = [(0, 0)] * 20
        _, _, edge_list = bin_pair(sources, candidates)
        order = [(i, j - 5) for i, j, _, _ in edge_list.edges]
        expected = []
        for i in range(4):
            expected += [(i, j) for j in range(16)]
        for i in range(4):
            expected += [(i, j) for j in range(16, 20)]
        expected += [(4, j) for j in range(16)]
        expected += [(4, j) for j in range(16, 20)]
        self.assertEqual(order, expected)
        self.assertEqual(edge_list.comparisons, 100)

    def test_candidate_windows(self):
        # Two sources against 70 candidates: window 64 then the last six
        sources = [(0, 0)] * 2
        candidates = [(0, 0)] * 70
        _, _, edge_list = bin_pair(sources, candidates)
        order = [(i, j - 2) for i, j, _, _ in edge_list.edges]
        self.assertEqual(order[:16], [(0, j) for j in range(16)])
        self.assertEqual(order[16:32], [(1, j) for j in range(16)])
        self.assertEqual(order[32], (0, 16))
        self.assertEqual(order[127], (1, 63))
        self.assertEqual(order[128:], [(0, j) for j in range(64, 70)] + [(1, j) for j in range(64, 70)])

    def test_superlayer_order(self):
        body = [model.hit_word(31, 0, layer_of(2)), model.hit_word(30, 0, layer_of(1)),
                model.hit_word(36, 0, layer_of(0)), model.hit_word(28, 0, layer_of(0)),
                model.hit_word(33, 0, layer_of(1))]
        _, nodes, edge_list = model.prepare(1, body, model.Config())
        ids = [model.unpack_node(word)[4] for word in nodes]
        pairs = [(ids[i], ids[j]) for i, j, _, _ in edge_list.edges]
        self.assertEqual(pairs, [(3, 1), (3, 4), (2, 1), (2, 4), (1, 0), (4, 0)])

    def test_edge_limit(self):
        _, _, exact = bin_pair([(0, 0)] * 16, [(0, 0)] * 64)
        self.assertEqual((len(exact.edges), exact.overflow), (1024, False))
        _, _, over = bin_pair([(0, 0)] * 16, [(0, 0)] * 65)
        self.assertEqual((len(over.edges), over.overflow), (1024, True))
        # The builder stops at the 1,025th pass, the first pair of the second window
        self.assertEqual(over.comparisons, 1025)
        self.assertEqual(over.edges[-1][:2], (15, 16 + 63))


def flat_config(score_weight, threshold):
    config = model.Config()
    config.threshold = threshold
    for iteration in range(model.ITERATIONS):
        # Node pass copies the phi coordinate into state 0
        weights = [[0] * 16 for _ in range(4)]
        weights[0][8] = 1
        base = model.pass_row(iteration, 0)
        config.rows[base:base + 3] = model.pack_pass_rows(weights, [0] * 4, [0] * 4)
        # Edge pass scores from source state 0
        weights = [[0] * 16 for _ in range(4)]
        weights[0][0] = score_weight
        base = model.pass_row(iteration, 1)
        config.rows[base:base + 3] = model.pack_pass_rows(weights, [0] * 4, [0] * 4)
    return config


class Network(unittest.TestCase):
    def test_first_node_pass_ignores_raw_hits(self):
        nodes = [model.pack_node([0] * 4, 8, 6, 2, 0)]
        network = model.Network(nodes, [])
        network.sums = [[1000, 1000, 1000, 1000]]
        self.assertEqual(list(network.node_inputs(0)), [[0] * 8 + [2, 3, 2] + [0] * 5])
        self.assertEqual(list(network.node_inputs(1)), [[0] * 4 + [127] * 4 + [2, 3, 2] + [0] * 5])

    def test_scatter_into_both_ends(self):
        nodes = [model.pack_node([0] * 4, 0, 0, 0, 0), model.pack_node([0] * 4, 4, 0, 1, 1),
                 model.pack_node([0] * 4, 8, 0, 1, 2)]
        edges = [(0, 1, 4, 0), (0, 2, 8, 0)]
        network = model.Network(nodes, edges)
        weights = [[0] * 16 for _ in range(4)]
        for o in range(4):
            weights[o][8] = o + 1
        network.edge_pass(0, weights, [0, 0, 0, -20], [0] * 4)
        self.assertEqual(network.sums, [[12, 24, 36, 12], [4, 8, 12, 0], [8, 16, 24, 12]])
        network.node_pass(1, [[0] * 4 + [1] + [0] * 11] * 4, [0] * 4, [0] * 4)
        self.assertEqual(network.states[0], [3] * 4)
        self.assertEqual(network.sums, [[0] * 4] * 3)

    def test_threshold_is_strict(self):
        body = [model.hit_word(0, 0, layer_of(0)), model.hit_word(8, 0, layer_of(0)),
                model.hit_word(12, 0, layer_of(1))]
        # Scores are the source cphi negated: 0 and -2
        config = flat_config(-1, -2)
        events = model.run_stream(frame(0x2222, body), config)
        self.assertEqual(events[0].scores, [0, -2])
        self.assertEqual(events[0].words, [
            (0, 0x2222, model.segment_word(0, 2, 0)),
            (1, 0x2222, model.trailer_word(1, 3, False, False, False))])


class Registers(unittest.TestCase):
    def test_reset_values(self):
        registers = model.Registers()
        self.assertEqual(registers.read(model.SUPERLAYER + 4 * 9), (model.OKAY, 54 | (57 << 8)))
        self.assertEqual(registers.read(model.SUPERLAYER + 4 * 2), (model.OKAY, 12 | (17 << 8)))
        self.assertEqual(registers.read(model.WINDOW + 4 * 8), (model.OKAY, 16 | (64 << 8)))
        self.assertEqual(registers.read(model.THRESHOLD), (model.OKAY, 0))

    def test_weight_staging(self):
        registers = model.Registers()
        registers.write(model.WADDR, 63)
        registers.write(model.WSTAGE + 4, 0x11111111)
        registers.write(model.WSTAGE + 4 * 6, 0x66666666)
        self.assertEqual(registers.read(model.WSTAGE + 4), (model.OKAY, 0x11111111))
        registers.write(model.WSTAGE + 4 * 7, 0x77777777)
        self.assertEqual(registers.config.rows[63],
                         (0x77777777 << 224) | (0x66666666 << 192) | (0x11111111 << 32))
        self.assertEqual(registers.read(model.WADDR), (model.OKAY, 0))
        self.assertEqual(registers.read(model.WSTAGE + 4), (model.OKAY, 0))
        registers.write(model.WSTAGE + 4 * 7, 0)
        self.assertEqual(registers.config.rows[0], 0)
        registers.write(model.WADDR, 63)
        self.assertEqual(registers.read(model.WREAD + 4 * 6), (model.OKAY, 0x66666666))

    def test_window_refused(self):
        registers = model.Registers()
        self.assertEqual(registers.write(model.WINDOW, 32 | (127 << 8)), model.OKAY)
        self.assertEqual(registers.write(model.WINDOW, 33 | (5 << 8)), model.ERROR)
        self.assertEqual(registers.config.win_dphi[0], 32)
        self.assertEqual(registers.config.win_dz[0], 127)

    def test_access_classes(self):
        registers = model.Registers()
        self.assertEqual(registers.write(model.THRESHOLD, 0x80, idle=False), model.ERROR)
        self.assertEqual(registers.read(model.WREAD, idle=False)[0], model.ERROR)
        self.assertEqual(registers.write(model.CTRL, 1, idle=False), model.OKAY)
        self.assertEqual(registers.write(model.CLEAR, 1, idle=False), model.OKAY)
        self.assertEqual(registers.write(model.STATUS, 1), model.ERROR)
        self.assertEqual(registers.read(model.CLEAR)[0], model.ERROR)
        self.assertEqual(registers.write(model.WREAD, 1), model.ERROR)
        self.assertEqual(registers.write(0x024, 1), model.ERROR)
        self.assertEqual(registers.write(0x0A4, 1), model.ERROR)
        self.assertEqual(registers.write(0x022, 1), model.ERROR)
        self.assertEqual(registers.write(model.THRESHOLD, 0x80), model.OKAY)
        self.assertEqual(registers.config.threshold, -128)

    def test_core_reset_keeps_weights(self):
        registers = model.Registers()
        registers.write(model.WSTAGE + 4 * 7, 5)
        registers.write(model.WSTAGE, 9)
        registers.write(model.THRESHOLD, 3)
        registers.core_reset()
        self.assertEqual(registers.config.rows[0], 5 << 224)
        self.assertEqual(registers.staging, [0] * 8)
        self.assertEqual(registers.config.threshold, 0)
        self.assertEqual(registers.waddr, 0)

    def test_fabric_reset_empties_staging(self):
        registers = model.Registers()
        registers.write(model.WSTAGE, 9)
        registers.write(model.THRESHOLD, 3)
        registers.fabric_reset()
        registers.write(model.WSTAGE + 4 * 7, 0)
        self.assertEqual(registers.config.rows[0], 0)
        self.assertEqual(registers.config.threshold, 3)

    def test_event_registers(self):
        registers = model.Registers()
        body = [model.hit_word(0, 0, 60)] + [model.hit_word(0, 0, 0)] * 513
        event = model.run_stream(frame(0xBEEF, body), model.Config())[0]
        registers.trailer_accepted(event)
        self.assertEqual(registers.read(model.LAST_EVENT), (model.OKAY, 0xBEEF))
        self.assertEqual(registers.read(model.LAST_COUNTS), (model.OKAY, 512))
        self.assertEqual(registers.read(model.LAST_DROPS), (model.OKAY, 1 | (1 << 16)))
        self.assertEqual(registers.read(model.STICKY), (model.OKAY, 5))
        self.assertEqual(registers.read(model.EVENT_COUNT), (model.OKAY, 1))
        registers.write(model.CLEAR, 1)
        self.assertEqual(registers.read(model.STICKY), (model.OKAY, 0))


class Cases(unittest.TestCase):
    def test_committed_cases_match_model(self):
        with open(os.path.join(CASES, "index.txt")) as handle:
            names = [line.split()[0] for line in handle
                     if line.strip() and not line.startswith(("#", " "))]
        self.assertTrue(names)
        for name in names:
            base = os.path.join(CASES, name)
            registers = model.Registers()
            registers.apply(model.read_cfg(base + ".cfg.hex"))
            events = model.run_stream(model.read_hits(base + ".hits.hex"), registers.config)
            words = [(last << 48) | (trigger << 32) | data
                     for event in events for last, trigger, data in event.words]
            self.assertEqual(words + [model.EXP_END], model.read_hex(base + ".exp.hex"), name)


class Generator(unittest.TestCase):
    # The sort takes the last hit of an odd frame alone. The b2b case ends such a frame with a hit that
    # leaves in a segment with a hit one phi bin below it, which the builder finds only if the bin table
    # counted that last hit.
    def test_b2b_odd_frame_ends_across_a_bin_edge(self):
        import gen_cases
        base = os.path.join(CASES, "b2b")
        registers = model.Registers()
        registers.apply(model.read_cfg(base + ".cfg.hex"))
        stream = model.read_hits(base + ".hits.hex")
        self.assertEqual(gen_cases.odd_frames_last_segment(registers.config, stream), [True])

    def test_b2b_check_fails_without_it(self):
        import gen_cases
        config, stream = gen_cases.b2b_stream(0)
        self.assertEqual(gen_cases.odd_frames_last_segment(config, stream), [False])
        events = model.run_stream(stream, config)
        with self.assertRaises(AssertionError):
            gen_cases.check_b2b(events, config, stream)


if __name__ == "__main__":
    unittest.main()
