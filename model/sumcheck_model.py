#!/usr/bin/env python3
"""Sumcheck array reference model"""

import argparse
import random
import sys

P = (1 << 31) - 1
HALF = (P + 1) // 2
TILES = 8
BANK_WORDS = 256
POINT_COUNT = 12


def reduce(slot):
    value = slot & P
    return 0 if value == P else value


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return (a * b) % P


def eq(z, bit):
    return z if bit else sub(1, z)


def active_tiles(mask):
    return [tile for tile in range(TILES) if (mask >> tile) & 1]


def tile_factor(z, n, t, rank):
    factor = 1
    for k in range(t):
        factor = mul(factor, eq(z[n + k], (rank >> k) & 1))
    return factor


def pair_factors(z, n, t, rank, round_index):
    """Equality factor e(x) of every pair of a round, without z(round - 1)."""
    base = tile_factor(z, n, t, rank)
    free = n - round_index
    factors = []
    for x in range(1 << free):
        factor = base
        for k in range(free):
            factor = mul(factor, eq(z[round_index + k], (x >> k) & 1))
        factors.append(factor)
    return factors


def extrapolate(value0, value1):
    return sub(add(value1, value1), value0)


def split_word(word):
    return [reduce((word >> (32 * k)) & 0xFFFFFFFF) for k in range(4)]


def join_word(slots):
    word = 0
    for k, slot in enumerate(slots):
        word |= (slot & 0xFFFFFFFF) << (32 * k)
    return word


def evaluate(words, factors):
    sums = [0, 0, 0]
    for x, factor in enumerate(factors):
        a0, b0, a1, b1 = split_word(words[x])
        a2 = extrapolate(a0, a1)
        b2 = extrapolate(b0, b1)
        for s, (a, b) in enumerate(((a0, b0), (a1, b1), (a2, b2))):
            sums[s] = add(sums[s], mul(factor, mul(a, b)))
    return sums


def fold_entries(words, pairs, r):
    entries = []
    for x in range(pairs):
        a0, b0, a1, b1 = split_word(words[x])
        entries.append((add(a0, mul(r, sub(a1, a0))), add(b0, mul(r, sub(b1, b0)))))
    return entries


def pack_entries(entries):
    words = []
    for k in range(0, len(entries), 2):
        low = entries[k]
        high = entries[k + 1] if k + 1 < len(entries) else (0, 0)
        words.append(join_word([low[0], low[1], high[0], high[1]]))
    return words


def stream_beats(words):
    """Pack a word sequence into 256-bit beats, returning (data, last) pairs."""
    beats = []
    for k in range(0, len(words), 2):
        data = words[k]
        if k + 1 < len(words):
            data |= words[k + 1] << 128
        beats.append((data, k + 2 >= len(words)))
    return beats


def load_order(tile_words, mask, count):
    """Interleave per-tile word lists address by address, tiles ascending."""
    sequence = []
    for address in range(count):
        for tile in active_tiles(mask):
            sequence.append(tile_words[tile][address])
    return sequence


def interpolate(q, r):
    """Value at r of the degree-2 polynomial through (0, q0), (1, q1), (2, q2)."""
    l0 = mul(mul(sub(r, 1), sub(r, 2)), HALF)
    l1 = sub(0, mul(r, sub(r, 2)))
    l2 = mul(mul(r, sub(r, 1)), HALF)
    return add(add(mul(q[0], l0), mul(q[1], l1)), mul(q[2], l2))


def multilinear(values, point):
    """Multilinear extension of a table, lowest index bit bound first."""
    table = list(values)
    for r in point:
        table = [add(table[2 * k], mul(r, sub(table[2 * k + 1], table[2 * k])))
                 for k in range(len(table) // 2)]
    return table[0]


class SequenceError(Exception):
    pass


class Array:
    """Core-side state of the array: banks, round and loaded flag."""

    def __init__(self):
        self.banks = [[[None] * BANK_WORDS for _ in range(2)] for _ in range(TILES)]
        self.current = [0] * TILES
        self.loaded = False
        self.round = 0
        self.n = self.t = self.mask = 0
        self.z = [0] * POINT_COUNT

    def check_size(self, n, t, mask):
        if mask == 0 or n < 1 or n > 9 or n + t > 12:
            raise SequenceError("size")

    def load(self, n, t, mask, load_words, z, words):
        self.check_size(n, t, mask)
        if load_words == 0:
            raise SequenceError("load count")
        self.n, self.t, self.mask = n, t, mask
        self.z = [reduce(value) for value in z]
        tiles = active_tiles(mask)
        for index, word in enumerate(words[:load_words * len(tiles)]):
            tile = tiles[index % len(tiles)]
            self.banks[tile][0][index // len(tiles)] = word
        for tile in tiles:
            self.current[tile] = 0
        self.loaded = True
        self.round = 1

    def check_round(self):
        if not self.loaded or self.round > self.n:
            raise SequenceError("round")

    def pairs(self):
        return 1 << (self.n - self.round)

    def evaluate(self):
        self.check_round()
        total = [0, 0, 0]
        for rank, tile in enumerate(active_tiles(self.mask)):
            words = self.banks[tile][self.current[tile]][:self.pairs()]
            if None in words:
                raise ValueError("evaluation reads an unwritten word")
            factors = pair_factors(self.z, self.n, self.t, rank, self.round)
            total = [add(a, b) for a, b in zip(total, evaluate(words, factors))]
        return total

    def fold(self, r):
        self.check_round()
        r = reduce(r)
        for tile in active_tiles(self.mask):
            source = self.current[tile]
            entries = fold_entries(self.banks[tile][source], self.pairs(), r)
            for address, word in enumerate(pack_entries(entries)):
                self.banks[tile][1 - source][address] = word
            self.current[tile] = 1 - source
        self.round += 1

    def unload(self, unload_words):
        if not self.loaded:
            raise SequenceError("not loaded")
        if unload_words == 0:
            raise SequenceError("unload count")
        tiles = active_tiles(self.mask)
        return [self.banks[tile][self.current[tile]][address]
                for address in range(unload_words) for tile in tiles]

    def core_reset(self):
        self.loaded = False
        self.round = 0
        self.current = [0] * TILES


class Host:
    """Verifier side of the protocol, holding the running claim."""

    def __init__(self, z, claim):
        self.z = [reduce(value) for value in z]
        self.claim = claim
        self.bound = 1

    def check(self, coordinate, q):
        z = self.z[coordinate]
        total = mul(self.bound, add(mul(eq(z, 0), q[0]), mul(eq(z, 1), q[1])))
        return total == self.claim

    def bind(self, coordinate, q, r):
        weight = eq(self.z[coordinate], r)
        self.claim = mul(mul(self.bound, weight), interpolate(q, r))
        self.bound = mul(self.bound, weight)


def layer_claim(values_a, values_b, z):
    total = 0
    for index, (a, b) in enumerate(zip(values_a, values_b)):
        weight = 1
        for k in range(len(z)):
            weight = mul(weight, eq(z[k], (index >> k) & 1))
        total = add(total, mul(weight, mul(a, b)))
    return total


def random_slot(rng, edges=False):
    if edges and rng.random() < 0.4:
        return rng.choice([0, P - 1, P, 0x80000000, 0xFFFFFFFF, rng.getrandbits(32)])
    return rng.randrange(P)


def run_layer(array, n, t, mask, z, tile_words, challenges, unload_words=1):
    """Run LOAD, n rounds and UNLOAD; return the round sums and unloaded words."""
    load_words = 1 << (n - 1)
    array.load(n, t, mask, load_words, z, load_order(tile_words, mask, load_words))
    sums = []
    for r in challenges:
        sums.append(array.evaluate())
        array.fold(r)
    return sums, array.unload(unload_words)


def selftest_layer(rng, n, t):
    """Prove one layer and the tile variables, checking every round as the host does."""
    count = 1 << t
    mask = sum(1 << tile for tile in sorted(rng.sample(range(TILES), count)))
    z = [rng.randrange(P) for _ in range(POINT_COUNT)]
    tile_words = {}
    values_a = []
    values_b = []
    for tile in active_tiles(mask):
        entries = [(random_slot(rng, True), random_slot(rng, True)) for _ in range(1 << n)]
        tile_words[tile] = pack_entries(entries)
        values_a += [reduce(a) for a, _ in entries]
        values_b += [reduce(b) for _, b in entries]
    host = Host(z, layer_claim(values_a, values_b, z[:n + t]))
    point = []

    # run the local rounds
    array = Array()
    load_words = 1 << (n - 1)
    array.load(n, t, mask, load_words, z, load_order(tile_words, mask, load_words))
    for round_index in range(1, n + 1):
        q = array.evaluate()
        if not host.check(round_index - 1, q):
            return "local round %d fails the claim" % round_index
        r = rng.randrange(P)
        host.bind(round_index - 1, q, r)
        array.fold(r)
        point.append(r)
    finals = array.unload(1)

    # reload the final values into one tile and bind the tile variables
    if t > 0:
        reload_words = (len(finals) + 1) // 2
        entries = [(w & 0xFFFFFFFF, (w >> 32) & 0xFFFFFFFF) for w in finals]
        words = pack_entries(entries)
        tile_host_z = z[n:n + t] + [0] * (POINT_COUNT - t)
        array.load(t, 0, 1, reload_words, tile_host_z, words)
        for round_index in range(1, t + 1):
            q = array.evaluate()
            if not host.check(n + round_index - 1, q):
                return "tile round %d fails the claim" % round_index
            r = rng.randrange(P)
            host.bind(n + round_index - 1, q, r)
            array.fold(r)
            point.append(r)
        finals = array.unload(1)

    # check the final claim against the multilinear extensions
    final_a, final_b, upper_a, upper_b = split_word(finals[0])
    if upper_a or upper_b:
        return "last fold word is not half filled"
    if final_a != multilinear(values_a, point) or final_b != multilinear(values_b, point):
        return "final values differ from the multilinear extensions"
    weight = 1
    for k, r in enumerate(point):
        weight = mul(weight, eq(host.z[k], r))
    if host.claim != mul(weight, mul(final_a, final_b)):
        return "final claim differs from eq(z, r) A(r) B(r)"
    return None


def selftest(count, seed):
    rng = random.Random(seed)
    failures = 0
    for trial in range(count):
        n = rng.randint(1, 9)
        t = rng.randint(0, 3)
        error = selftest_layer(rng, n, t)
        status = "ok" if error is None else "FAIL " + error
        print("selftest %d: n=%d t=%d %s" % (trial, n, t, status))
        failures += error is not None

    # check the stream order and packing
    tile_words = {tile: [(tile << 8) | address for address in range(3)] for tile in (1, 4, 6)}
    words = load_order(tile_words, 0x52, 3)
    beats = stream_beats(words)
    expected_order = [(tile << 8) | address for address in range(3) for tile in (1, 4, 6)]
    if words != expected_order or len(beats) != 5 or beats[-1] != (words[-1], True):
        print("selftest: load order or beat packing is wrong")
        failures += 1

    # check the sequence errors
    array = Array()
    for action in (array.evaluate, lambda: array.fold(1), lambda: array.unload(1)):
        try:
            action()
            print("selftest: command before LOAD was accepted")
            failures += 1
        except SequenceError:
            pass

    print("selftest %s" % ("passed" if failures == 0 else "FAILED"))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Sumcheck array reference model")
    parser.add_argument("--selftest", action="store_true", help="check the protocol end to end")
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.count, args.seed) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
