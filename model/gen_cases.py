#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gnn_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
LINE_LIMIT = 8192
MASK = (1 << 64) - 1


# RANDOM NUMBERS

class Random:
    # SplitMix64, so that the cases never depend on the Python release
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def normal(self, sigma):
        return sum(self.between(-sigma, sigma) for _ in range(3))

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for k in range(len(items) - 1, 0, -1):
            m = self.below(k + 1)
            items[k], items[m] = items[m], items[k]


def clip(value, low, high):
    return max(low, min(high, value))


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


# HIT GEOMETRY

def layers_of(config, superlayer):
    return [layer for layer in range(64) if config.superlayer(layer) == superlayer]


def unmapped_layers(config):
    return [layer for layer in range(64) if config.superlayer(layer) is None]


def track_hits(rng, config, tracks, total, phi_range=(0, 511), z_range=(-256, 255),
               superlayers=range(model.SUPERLAYERS), bend=6, dip=24, efficiency=92):
    hits = []
    for _ in range(tracks):
        phi = rng.between(*phi_range)
        z = rng.between(*z_range)
        bend_rate = rng.between(-bend, bend)
        dip_rate = rng.between(-dip, dip)
        for s in superlayers:
            if not rng.chance(efficiency):
                continue
            step = s - superlayers[0]
            hit_phi = phi + bend_rate * step + rng.between(-2, 2)
            hit_z = z + dip_rate * step + rng.between(-6, 6)
            if phi_range[0] <= hit_phi <= phi_range[1] and z_range[0] <= hit_z <= z_range[1]:
                hits.append((hit_phi, hit_z, rng.choice(layers_of(config, s))))
    hits = hits[:total]
    while len(hits) < total:
        s = rng.choice(list(superlayers))
        hits.append((rng.between(*phi_range), rng.between(*z_range),
                     rng.choice(layers_of(config, s))))
    rng.shuffle(hits)
    return hits


def pairs_of(hit, others, dphi_window, dz_window):
    count = 0
    for phi, z, _ in others:
        if abs(phi - hit[0]) <= dphi_window and abs(z - hit[1]) <= dz_window:
            count += 1
    return count


def contribution(hit, config, by_superlayer):
    s = config.superlayer(hit[2])
    count = 0
    if s + 1 < model.SUPERLAYERS:
        count += pairs_of(hit, by_superlayer[s + 1], config.win_dphi[s], config.win_dz[s])
    if s > 0:
        count += pairs_of(hit, by_superlayer[s - 1], config.win_dphi[s - 1],
                          config.win_dz[s - 1])
    return count


def group_by_superlayer(hits, config):
    groups = [[] for _ in range(model.SUPERLAYERS)]
    for hit in hits:
        groups[config.superlayer(hit[2])].append(hit)
    return groups


def total_pairs(hits, config):
    groups = group_by_superlayer(hits, config)
    return sum(contribution(hit, config, groups) for hit in hits) // 2


def tune_pairs(rng, hits, config, target):
    # Move single hits until the passing pairs hit the target exactly
    groups = group_by_superlayer(hits, config)
    pairs = total_pairs(hits, config)
    for _ in range(200000):
        if pairs == target:
            return hits
        index = rng.below(len(hits))
        old = hits[index]
        new = (rng.between(0, 511), rng.between(-256, 255), old[2])
        group = groups[config.superlayer(old[2])]
        before = contribution(old, config, groups)
        position = group.index(old)
        group[position] = new
        after = contribution(new, config, groups)
        if abs(pairs - before + after - target) < abs(pairs - target):
            hits[index] = new
            pairs += after - before
        else:
            group[position] = old
    raise RuntimeError("pair count stuck at %d" % pairs)


def pairs_one_bin_below(point, others, config):
    # Passing pairs of a point (phi, z, superlayer) with the points of an adjacent superlayer whose phi
    # bin is one below its own. The builder finds such a pair only if the point's bin range ends after it.
    phi, z, s = point
    count = 0
    for other_phi, other_z, t in others:
        if (other_phi >> 5) + 1 != (phi >> 5) or abs(t - s) != 1:
            continue
        if abs(other_phi - phi) <= config.win_dphi[min(s, t)] and abs(other_z - z) <= config.win_dz[min(s, t)]:
            count += 1
    return count


def last_across_bins(config, hits, choice):
    # Move the hit numbered choice among those with a pair one phi bin below them to the end, so that an
    # odd frame's last kept hit, which the sort takes alone, decides an edge by its bin.
    points = [(phi, z, config.superlayer(layer)) for phi, z, layer in hits]
    found = [index for index, point in enumerate(points) if pairs_one_bin_below(point, points, config)]
    if choice >= len(found):
        return None
    index = found[choice]
    return hits[:index] + hits[index + 1:] + [hits[index]]


def odd_frames_last_segment(config, stream):
    # For every frame with an odd number of kept hits: does a segment pair its last kept hit with a hit
    # one phi bin below it in an adjacent superlayer?
    results = []
    for trigger, body in model.split_frames(stream):
        record = model.ingest(trigger, body, config)
        if len(record.raw_hits) % 2 == 0:
            continue
        assert len(record.raw_hits) + record.layer_drops < model.HIT_ID_MODULUS
        points = {}
        for word in record.raw_hits:
            hit_id, s, phi, z, _ = model.unpack_raw_hit(word)
            points[hit_id] = (phi, z, s)
        last = model.unpack_raw_hit(record.raw_hits[-1])[0]
        found = False
        for segment_last, _, word in model.run_frame(trigger, body, config).words:
            ends = (word & 0x3FF, (word >> 10) & 0x3FF)
            if not segment_last and last in ends:
                other = ends[1] if ends[0] == last else ends[0]
                found = found or pairs_one_bin_below(points[last], [points[other]], config) > 0
        results.append(found)
    return results


def frame_pairs(stream, config):
    # Brute force over every superlayer pair, independent of the builder's loop
    counts = []
    for trigger, body in model.split_frames(stream):
        record = model.ingest(trigger, body, config)
        hits = [model.unpack_raw_hit(word) for word in record.raw_hits]
        count = 0
        for _, s, phi, z, _ in hits:
            for _, t, other_phi, other_z, _ in hits:
                if (t == s + 1 and abs(other_phi - phi) <= config.win_dphi[s]
                        and abs(other_z - z) <= config.win_dz[s]):
                    count += 1
        counts.append(count)
    return counts


# WORDS

def junk(rng, enabled):
    return rng.next() if enabled else 0


def hit_words(rng, hits, noisy=False):
    return [model.hit_word(phi, z, layer, junk(rng, noisy)) for phi, z, layer in hits]


def reserved_word(rng):
    return (rng.between(2, 3) << 62) | (rng.next() & ((1 << 62) - 1))


def frame_words(rng, trigger, body, noisy=False):
    stream = [(0, model.header_word(trigger, junk(rng, noisy)))]
    stream += [(0, data) for data in body]
    stream[-1] = (1, stream[-1][1])
    return stream


def insert_unmapped(rng, config, hits, count):
    layers = unmapped_layers(config)
    for _ in range(count):
        hit = (rng.between(0, 511), rng.between(-256, 255), rng.choice(layers))
        hits.insert(rng.below(len(hits) + 1), hit)
    return hits


# WEIGHTS

def random_weights(rng):
    weights = [[clip(rng.normal(16), -128, 127) for _ in range(16)] for _ in range(4)]
    weights[rng.below(4)][rng.below(11)] = -128
    weights[rng.below(4)][rng.below(11)] = 127
    return weights


def choose_output(raw, score):
    # Bias centres the output and the shift keeps most values inside INT8
    if not raw:
        return 0, 6
    if score:
        bias = clip(-quantile(raw, 0.5), -32768, 32767)
        spread = [abs(value + bias) for value in raw]
        top = quantile(spread, 0.96)
    else:
        bias = clip(-quantile(raw, 0.35), -32768, 32767)
        spread = [value + bias for value in raw if value + bias > 0]
        top = quantile(spread, 0.95) if spread else 0
    shift = 0
    while shift < 15 and top >> shift > 127:
        shift += 1
    return bias, shift


def calibrate(rng, config, graphs):
    networks = [model.Network(nodes, edges) for nodes, edges in graphs]
    for iteration in range(model.ITERATIONS):
        for edge_pass in (0, 1):
            inputs = []
            for network in networks:
                if edge_pass:
                    inputs += list(network.edge_inputs())
                else:
                    inputs += list(network.node_inputs(iteration))
            weights = random_weights(rng)
            bias = []
            shift = []
            for o in range(4):
                raw = [sum(w * x for w, x in zip(weights[o], item)) for item in inputs]
                score = edge_pass and iteration == model.ITERATIONS - 1 and o == 0
                chosen = choose_output(raw, score)
                bias.append(chosen[0])
                shift.append(chosen[1])
            base = model.pass_row(iteration, edge_pass)
            config.rows[base:base + 3] = model.pack_pass_rows(weights, bias, shift)
            for network in networks:
                if edge_pass:
                    network.edge_pass(iteration, weights, bias, shift)
                else:
                    network.node_pass(iteration, weights, bias, shift)
    return [score for network in networks for score in network.scores]


def set_weights(rng, config, stream, threshold_fraction):
    graphs = []
    for trigger, body in model.split_frames(stream):
        _, nodes, edge_list = model.prepare(trigger, body, config)
        graphs.append((nodes, edge_list.edges))
    scores = calibrate(rng, config, graphs)
    config.threshold = quantile(scores, threshold_fraction)
    return scores


# CONFIGURATION WRITES

def config_writes(config, auto_increment=False):
    writes = [(model.THRESHOLD, config.threshold & 0xFF)]
    for s in range(model.SUPERLAYERS):
        writes.append((model.SUPERLAYER + 4 * s, config.sl_first[s] | (config.sl_last[s] << 8)))
    for s in range(model.SUPERLAYERS - 1):
        writes.append((model.WINDOW + 4 * s, config.win_dphi[s] | (config.win_dz[s] << 8)))

    # Rows of the four iterations
    rows = model.pass_row(model.ITERATIONS, 0)
    if auto_increment:
        writes.append((model.WADDR, 0))
    for row in range(rows):
        if not auto_increment:
            writes.append((model.WADDR, row))
        for k in range(8):
            word = (config.rows[row] >> (32 * k)) & 0xFFFFFFFF
            # Skipped words commit as zero
            if word or k == 7 or not auto_increment:
                writes.append((model.WSTAGE + 4 * k, word))
    return writes


# CASES

def case_workload():
    rng = Random(0x5EED0001)
    config = model.Config()
    config.win_dphi = [20, 22, 24, 22, 20, 22, 24, 22, 20]
    config.win_dz = [56, 60, 64, 60, 56, 60, 64, 60, 56]
    stream = []
    for k in range(4):
        hits = track_hits(rng, config, 44, 512)
        hits = tune_pairs(rng, hits, config, model.MAX_EDGES)
        stream += frame_words(rng, 0x2A10 + k, hit_words(rng, hits))
    set_weights(rng, config, stream, 0.5)
    return config, stream, {}


def check_workload(events, config, stream):
    assert frame_pairs(stream, config) == [model.MAX_EDGES] * len(events)
    for event in events:
        assert event.hits == model.MAX_HITS
        assert event.edges == model.MAX_EDGES and not event.edge_overflow
        assert event.layer_drops == 0 and event.overflow_drops == 0


def b2b_stream(choice):
    rng = Random(0x5EED0002)
    config = model.Config()
    # Layer 24 lies in two entries and maps to the lower one, layer 35 is unmapped
    config.sl_last[3] = 24
    config.sl_first[4] = 24
    config.sl_last[5] = 34
    config.win_dphi = [32, 28, 24, 20, 16, 20, 24, 28, 32]
    config.win_dz = [90, 80, 70, 60, 50, 60, 70, 80, 90]
    stream = []
    for trigger, mapped, unmapped in ((0xFFFE, 60, 0), (0xFFFF, 151, 7),
                                      (0x0000, 530, 10), (0x0001, 120, 3)):
        hits = track_hits(rng, config, mapped // 9, mapped)
        if mapped % 2:
            hits = last_across_bins(config, hits, choice)
            if hits is None:
                return None
        hits = insert_unmapped(rng, config, hits, unmapped)
        stream += frame_words(rng, trigger, hit_words(rng, hits, True), True)
    set_weights(rng, config, stream, 0.65)
    return config, stream


def case_b2b():
    # The odd frame ends with the first hit, in the generator's order, that leaves in a segment with a hit
    # one phi bin below it
    choice = 0
    while True:
        built = b2b_stream(choice)
        if built is None:
            raise RuntimeError("no last hit of the odd frame leaves in a segment across a bin edge")
        config, stream = built
        if all(odd_frames_last_segment(config, stream)):
            return config, stream, {}
        choice += 1


def check_b2b(events, config, stream):
    drops = [(event.layer_drops, event.overflow_drops) for event in events]
    assert len(set(drops)) == len(drops)
    assert drops[2][1] > 0 and drops[1][0] > 0
    assert len(set(event.trigger for event in events)) == len(events)
    # A frame with an odd number of kept hits, whose last kept hit leaves in a segment with a hit one phi
    # bin below it, so that the bin table's count of that hit shows at the output
    odd = odd_frames_last_segment(config, stream)
    assert odd and all(odd)


DENSE_SUPERLAYER = 4
DENSE_BIN = 7


def case_dense():
    rng = Random(0x5EED0003)
    config = model.Config()
    config.win_dphi[DENSE_SUPERLAYER] = 32
    config.win_dz[DENSE_SUPERLAYER] = 6

    # Clusters 16 units apart in z, so a pair passes only inside its own cluster
    centres = [-248 + 16 * k for k in range(32)]
    rng.shuffle(centres)
    matched = centres[:16]
    last = centres[16]
    source_only = centres[17:24]
    candidate_only = centres[24:]

    def members(shared, alone):
        clusters = [centre for centre in shared for _ in range(8)]
        clusters += [rng.choice(alone) for _ in range(255 - len(clusters))]
        rng.shuffle(clusters)
        return clusters + [last]

    low = 32 * DENSE_BIN
    sources = [(rng.between(low, low + 31), centre + rng.between(-3, 3),
                rng.choice(layers_of(config, DENSE_SUPERLAYER)))
               for centre in members(matched, source_only)]
    candidates = [(rng.between(low, low + 31), centre + rng.between(-3, 3),
                   rng.choice(layers_of(config, DENSE_SUPERLAYER + 1)))
                  for centre in members(matched, candidate_only)]

    # Interleave the two bins, each keeping its own arrival order
    hits = []
    while sources or candidates:
        pick = sources if (sources and (not candidates or rng.chance(50))) else candidates
        hits.append(pick.pop(0))
    stream = frame_words(rng, 0x7E57, hit_words(rng, hits))
    set_weights(rng, config, stream, 0.5)
    return config, stream, {}


def check_dense(events, config, stream):
    event = events[0]
    assert event.hits == 512 and event.edge_overflow
    # The 1,025th pass is the last of the 65,536 comparisons
    assert frame_pairs(stream, config) == [model.MAX_EDGES + 1]
    assert event.comparisons == 256 * 256


def case_overflow():
    rng = Random(0x5EED0004)
    config = model.Config()
    config.win_dphi = [32] * 9
    config.win_dz = [127] * 9
    hits = track_hits(rng, config, 4, 40, phi_range=(224, 287), z_range=(-200, 200),
                      superlayers=range(0, 1))
    hits += track_hits(rng, config, 10, 100, phi_range=(192, 287), z_range=(-200, 200),
                       superlayers=range(1, 2))
    hits += track_hits(rng, config, 46, 450, phi_range=(192, 319), z_range=(-200, 200),
                       superlayers=range(2, 10))
    rng.shuffle(hits)
    hits = insert_unmapped(rng, config, hits[:300], 6) + insert_unmapped(rng, config, hits[300:], 4)
    body = hit_words(rng, hits, True)

    # Ignored words inside the frame, the last of them ending it
    for _ in range(5):
        body.insert(rng.below(len(body)), reserved_word(rng))
    body.insert(rng.between(100, 400), model.header_word(0x0BAD, rng.next()))
    body.append(reserved_word(rng))
    stream = frame_words(rng, 0x4F56, body, True)
    set_weights(rng, config, stream, 0.5)
    return config, stream, {}


def check_overflow(events, config, stream):
    event = events[0]
    assert event.hits + event.layer_drops + event.overflow_drops == 600
    assert event.overflow_drops > 0 and event.layer_drops > 0 and event.edge_overflow

    # Some source has edges in two candidate windows
    trigger, body = next(model.split_frames(stream))
    _, _, edge_list = model.prepare(trigger, body, config)
    reach = {}
    for source, destination, _, _ in edge_list.edges:
        low, high = reach.get(source, (destination, destination))
        reach[source] = (min(low, destination), max(high, destination))
    assert any(high - low >= model.CAND_WINDOW for low, high in reach.values())


def case_empty():
    rng = Random(0x5EED0005)
    config = model.Config()
    stream = [(0, model.hit_word(10, 10, 0)), (0, reserved_word(rng)),
              (1, model.hit_word(20, 20, 6)), (0, model.hit_word(30, 30, 12)),
              (1, reserved_word(rng))]

    # Header with hit_last
    stream += [(1, model.header_word(0x0100, rng.next()))]
    stream += [(0, model.hit_word(40, 40, 0)), (1, reserved_word(rng))]

    # Hits that are compared but never pass
    hits = [(100 + k, -200, k) for k in range(6)]
    hits += [(100 + k, 200, 6 + k) for k in range(6)]
    for s in (3, 5, 7):
        hits += [(rng.between(200, 511), rng.between(-256, 255), rng.choice(layers_of(config, s)))
                 for _ in range(5)]
    hits += [(20, 0, 48), (300, 0, 54), (301, 5, 55)]
    rng.shuffle(hits)
    hits = insert_unmapped(rng, config, hits, 1)
    body = hit_words(rng, hits, True) + [model.header_word(0x0DD0, rng.next())]
    stream += frame_words(rng, 0x0101, body, True)

    # Every score at or below the threshold
    hits = track_hits(rng, config, 8, 80)
    stream += frame_words(rng, 0x0102, hit_words(rng, hits, True), True)
    scores = set_weights(rng, config, stream, 0.5)
    config.threshold = max(scores)
    return config, stream, {}


def check_empty(events, config, stream):
    assert events[0].hits == 0 and len(events[0].words) == 1
    assert events[1].hits > 0 and events[1].edges == 0 and events[1].comparisons > 0
    assert events[2].edges > 0 and events[2].segments == 0
    assert max(events[2].scores) == config.threshold


def case_reload(seed, sizes, triggers, threshold_fraction):
    rng = Random(seed)
    config = model.Config()
    config.win_dphi = [24] * 9
    config.win_dz = [72] * 9
    stream = []
    for trigger, size in zip(triggers, sizes):
        hits = track_hits(rng, config, size // 9, size)
        stream += frame_words(rng, trigger, hit_words(rng, hits))
    set_weights(rng, config, stream, threshold_fraction)
    return config, stream


def case_reload_a():
    config, stream = case_reload(0x5EED0006, (150, 230), (0x0A00, 0x0A01), 0.5)
    return config, stream, {}


def case_reload_b():
    config, stream = case_reload(0x5EED0007, (200, 110), (0x0B00, 0x0B01), 0.3)
    return config, stream, {"auto_increment": True}


def case_small():
    rng = Random(0x5EED0008)
    config = model.Config()
    config.win_dphi = [32] * 9
    config.win_dz = [100] * 9
    stream = []
    for trigger, size, unmapped in ((0x0C00, 24, 0), (0x0C01, 41, 1), (0x0C02, 60, 0)):
        hits = track_hits(rng, config, size // 8, size, phi_range=(128, 351))
        hits = insert_unmapped(rng, config, hits, unmapped)
        stream += frame_words(rng, trigger, hit_words(rng, hits, True), True)
    set_weights(rng, config, stream, 0.4)
    return config, stream, {}


def case_backpressure():
    rng = Random(0x5EED0009)
    config = model.Config()
    config.win_dphi = [32] * 9
    config.win_dz = [100] * 9
    stream = []
    for trigger in (0x0D00, 0x0D01, 0x0D02):
        hits = track_hits(rng, config, 9, 100, phi_range=(128, 287), z_range=(-120, 120),
                          bend=3, dip=10)
        stream += frame_words(rng, trigger, hit_words(rng, hits))
    set_weights(rng, config, stream, 0.2)
    return config, stream, {}


def check_backpressure(events, config, stream):
    for event in events:
        assert 200 <= event.edges <= 600 and event.segments * 2 > event.edges


CASE_LIST = [
    ("workload", case_workload, check_workload),
    ("b2b", case_b2b, check_b2b),
    ("dense", case_dense, check_dense),
    ("overflow", case_overflow, check_overflow),
    ("empty", case_empty, check_empty),
    ("reload_a", case_reload_a, None),
    ("reload_b", case_reload_b, None),
    ("small", case_small, None),
    ("backpressure", case_backpressure, check_backpressure),
]


# OUTPUT

def write_lines(path, lines):
    assert len(lines) <= LINE_LIMIT, "%s has %d lines" % (path, len(lines))
    with open(path, "w") as handle:
        handle.write(model.GENERATED + "\n")
        for line in lines:
            handle.write(line + "\n")


def general_checks(events):
    for event in events:
        scores = event.scores
        if len(scores) > 20 and event.segments:
            assert 0 < event.segments < len(scores), "threshold not straddled"


def summary_lines(name, events):
    total = [name, len(events), sum(e.hits for e in events), sum(e.layer_drops for e in events),
             sum(e.overflow_drops for e in events), sum(e.edges for e in events),
             sum(e.segments for e in events)]
    lines = ["%-13s %6d %6d %6d %6d %6d %6d" % tuple(total)]
    for event in events:
        lines.append("  0x%04x      %6s %6d %6d %6d %6d %6d%s" % (
            event.trigger, "", event.hits, event.layer_drops, event.overflow_drops,
            event.edges, event.segments, "  edge overflow" if event.edge_overflow else ""))
    return lines


def main():
    os.makedirs(CASES, exist_ok=True)
    index = ["# generated by model/gen_cases.py",
             "# case         events   hits  layer   over  edges   segs"]
    for name, build, check in CASE_LIST:
        config, stream, options = build()

        # Apply the writes as the bus would, then check the result
        writes = config_writes(config, **options)
        registers = model.Registers()
        registers.apply(writes)
        assert registers.config == config, name

        events = model.run_stream(stream, registers.config)
        general_checks(events)
        if check:
            check(events, registers.config, stream)

        base = os.path.join(CASES, name)
        write_lines(base + ".cfg.hex", [model.cfg_line(a, d) for a, d in writes]
                    + [model.cfg_line(model.CFG_END, 0)])
        write_lines(base + ".hits.hex", [model.hits_line(l, d) for l, d in stream]
                    + ["%017x" % model.HITS_END])
        write_lines(base + ".exp.hex", [model.exp_line(*word) for e in events for word in e.words]
                    + ["%013x" % model.EXP_END])
        index += summary_lines(name, events)

    with open(os.path.join(CASES, "index.txt"), "w") as handle:
        handle.write("\n".join(index) + "\n")
    print("\n".join(index[1:]))


if __name__ == "__main__":
    main()
