#!/usr/bin/env python3
"""Reference model of the Linnet-HTV verdicts, with a self-test.

The model works at the level of transfers, not cycles. It frames the beats of
the data stream into blocks, fetches every page that a block needs from a page
source, checks each fetched page against its verified parent and gives one
verdict per block. Cached pages are never evicted here, because an eviction in
the block only causes another request for the same correct page.
"""

import argparse
import hashlib
import random
import sys
from collections import deque

BEATS = 256
BEAT_BYTES = 16
PAGE_BYTES = BEATS * BEAT_BYTES
ENTRIES = 128
MAX_LEVELS = 6


def digest(salt, data):
    return hashlib.sha256(salt + data).digest()


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def block_data(block, variant=0):
    """Contents of a test block, the same generator as the testbench's."""
    state = (block * 0x9E3779B1 + variant * 0x7F4A7C15 + 0x01234567) & 0xFFFFFFFF
    if state == 0:
        state = 1
    words = []
    for _ in range(PAGE_BYTES // 4):
        state = xorshift32(state)
        words.append(state.to_bytes(4, "big"))
    return b"".join(words)


def beats_of(data):
    return [data[i * BEAT_BYTES:(i + 1) * BEAT_BYTES] for i in range(len(data) // BEAT_BYTES)]


def path_of(block, levels):
    """(level, page index, entry) from the leaf page up to the top page."""
    return [(level, block >> (7 * (level + 1)), (block >> (7 * level)) & (ENTRIES - 1))
            for level in range(levels)]


class Config:
    def __init__(self, salt, root, levels, block_count, level_base):
        assert 1 <= levels <= MAX_LEVELS
        self.salt = salt
        self.root = root
        self.levels = levels
        self.block_count = block_count
        self.level_base = list(level_base)

    def page_number(self, level, index):
        return (self.level_base[level] + index) & 0xFFFFFFFF


class Tree:
    """A sparse hash tree: only pages on the paths of the given blocks are real."""

    def __init__(self, salt, levels, blocks, rng, variant=0):
        self.salt = salt
        self.levels = levels
        self.pages = {}
        children = {}
        for block in blocks:
            children.setdefault((0, block >> 7), {})[block & (ENTRIES - 1)] = \
                digest(salt, block_data(block, variant))
        for level in range(levels):
            parents = {}
            for (page_level, index), known in sorted(children.items()):
                if page_level != level:
                    continue
                entries = [known.get(e, rng.randbytes(32)) for e in range(ENTRIES)]
                page = b"".join(entries)
                self.pages[(level, index)] = page
                if level + 1 < levels:
                    parents.setdefault((level + 1, index >> 7), {})[index & (ENTRIES - 1)] = \
                        digest(salt, page)
            children = parents
        self.root = digest(salt, self.pages[(levels - 1, 0)])

    def page(self, level, index, rng):
        if (level, index) in self.pages:
            return self.pages[(level, index)]
        return rng.randbytes(PAGE_BYTES)


class PageSource:
    """The page DMA: the tree's pages, unless a fault is queued for a request."""

    def __init__(self, tree, rng):
        self.tree = tree
        self.rng = rng
        self.faults = {}
        self.requests = []

    def queue_fault(self, level, index, contents):
        self.faults.setdefault((level, index), deque()).append(contents)

    def fetch(self, level, index):
        self.requests.append((level, index))
        pending = self.faults.get((level, index))
        if pending:
            return pending.popleft()
        return self.tree.page(level, index, self.rng)


class Engine:
    def __init__(self, config, source):
        self.config = config
        self.source = source
        self.enabled = True
        self.cache = {}
        self.open = {}
        self.verdicts = []
        self.counters = dict(passed=0, failed=0, stream_drops=0, page_requests=0, page_rejects=0)

    def load(self, config):
        """Enable after a new configuration: the cache is cleared."""
        self.config = config
        self.cache = {}
        self.enabled = True

    def expected_entry(self, block):
        """The verified leaf entry for a block, or None when a page on its path is rejected."""
        config = self.config
        path = path_of(block, config.levels)
        expected = config.root
        for level, index, _ in reversed(path):
            page = self.cache.get((level, index))
            if page is None:
                self.counters["page_requests"] += 1
                page = self.source.fetch(level, index)
                if digest(config.salt, page) != expected:
                    self.counters["page_rejects"] += 1
                    return None
                self.cache[(level, index)] = page
            entry = path[level][2] if level == 0 else (block >> (7 * level)) & (ENTRIES - 1)
            expected = page[32 * entry:32 * entry + 32]
        return expected

    def verdict(self, tag, passed):
        self.verdicts.append((tag, passed))
        self.counters["passed" if passed else "failed"] += 1

    def finish(self, tag):
        block = self.open.pop(tag)
        framed = block["count"] == BEATS and block["last_at"] == BEATS
        if not framed or block["block"] >= self.config.block_count:
            self.verdict(tag, False)
            return
        expected = self.expected_entry(block["block"])
        self.verdict(tag, expected is not None and
                     digest(self.config.salt, b"".join(block["beats"])) == expected)

    def beat(self, first, tag, block, last, data):
        """One beat taken at the stream port."""
        if first:
            if tag in self.open:
                raise ValueError(f"first beat of tag {tag} while its block is open")
            if not self.enabled:
                self.verdict(tag, False)
                return
            self.open[tag] = dict(block=block, beats=[], count=0, last_at=None)
        elif tag not in self.open:
            self.counters["stream_drops"] += 1
            return
        entry = self.open[tag]
        entry["beats"].append(data)
        entry["count"] += 1
        if last:
            entry["last_at"] = entry["count"]
        if last or entry["count"] == BEATS:
            self.finish(tag)

    def send_block(self, tag, block, data, last_at=BEATS, count=BEATS, extra=0):
        """A whole block as beats, with tlast on beat last_at (1-based) and extra beats after it."""
        beats = beats_of(data) + [bytes(BEAT_BYTES)] * extra
        for number in range(count + extra):
            self.beat(number == 0, tag, block, number + 1 == last_at, beats[number])


def self_test(seed):
    rng = random.Random(seed)
    failures = []

    def check(name, condition):
        print(("ok   " if condition else "FAIL ") + name)
        if not condition:
            failures.append(name)

    check("sha-256 of abc",
          hashlib.sha256(b"abc").hexdigest() ==
          "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad")

    check("path of block 300 with two levels",
          path_of(300, 2) == [(0, 2, 44), (1, 0, 2)])

    salt = bytes(range(32))
    reference = digest(salt, block_data(300))
    print("digest of block 300 under salt 00..1f: " + reference.hex())

    # two-level tree over a few blocks
    blocks = [5, 300, 301, 9000]
    tree = Tree(salt, 2, blocks, rng)
    base = [0x100, 0x2000, 0, 0, 0, 0]
    config = Config(salt, tree.root, 2, 128 * 128, base)
    source = PageSource(tree, rng)
    engine = Engine(config, source)

    engine.send_block(1, 300, block_data(300))
    check("real block passes", engine.verdicts[-1] == (1, True))
    check("top page and leaf page requested once", source.requests == [(1, 0), (0, 2)])

    engine.send_block(2, 301, block_data(301))
    check("second block on a cached page passes with no request",
          engine.verdicts[-1] == (2, True) and len(source.requests) == 2)

    engine.send_block(3, 302, block_data(302))
    check("block with a random leaf entry fails", engine.verdicts[-1] == (3, False))

    engine.send_block(4, 5, block_data(5, variant=1))
    check("corrupt block fails", engine.verdicts[-1] == (4, False))

    engine.send_block(5, 5, block_data(5), last_at=100, count=100, extra=3)
    check("early tlast fails and later beats are dropped",
          engine.verdicts[-1] == (5, False) and engine.counters["stream_drops"] == 3)

    engine.send_block(6, 5, block_data(5), last_at=BEATS + 1, extra=1)
    check("late tlast fails and its beat is dropped",
          engine.verdicts[-1] == (6, False) and engine.counters["stream_drops"] == 4)

    engine.send_block(7, 5, block_data(5), last_at=0)
    check("missing tlast fails", engine.verdicts[-1] == (7, False))

    engine.beat(True, 8, 5, True, bytes(16))
    check("one-beat block fails", engine.verdicts[-1] == (8, False))

    engine.beat(False, 77, 0, False, bytes(16))
    check("fragment is dropped", engine.counters["stream_drops"] == 5)

    engine.send_block(9, 5, block_data(5))
    check("good block after framing errors passes", engine.verdicts[-1] == (9, True))

    bad = bytearray(tree.pages[(0, 70)])
    bad[1000] ^= 0x04
    source.queue_fault(0, 70, bytes(bad))
    engine.send_block(10, 9000, block_data(9000))
    check("block under a corrupt page fails", engine.verdicts[-1] == (10, False))
    engine.send_block(11, 9000, block_data(9000))
    check("the page is requested again and the block passes",
          engine.verdicts[-1] == (11, True) and source.requests[-2:] == [(0, 70), (0, 70)])

    before = len(source.requests)
    engine.send_block(12, 128 * 128, block_data(128 * 128))
    check("block at BLOCK_COUNT fails without a request",
          engine.verdicts[-1] == (12, False) and len(source.requests) == before)

    engine.enabled = False
    engine.send_block(13, 300, block_data(300))
    check("first beat while disabled fails and later beats are dropped",
          engine.verdicts[-1] == (13, False) and engine.counters["stream_drops"] == 5 + 255)

    # a new salt invalidates every cached page
    salt2 = rng.randbytes(32)
    tree2 = Tree(salt2, 6, [0x12345678], rng)
    source.tree = tree2
    engine.load(Config(salt2, tree2.root, 6, 0xFFFFFFFF, base))
    before = len(source.requests)
    engine.send_block(14, 0x12345678, block_data(0x12345678))
    check("six-level cold miss passes with six requests",
          engine.verdicts[-1] == (14, True) and len(source.requests) - before == 6)

    counters = engine.counters
    check("counters add up",
          counters["passed"] + counters["failed"] == len(engine.verdicts) and counters["passed"] == 5)

    print("self-test " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--digest", nargs=2, type=lambda text: int(text, 0), metavar=("BLOCK", "VARIANT"),
                        help="print the digest of a test block under the salt 00..1f")
    args = parser.parse_args()
    if args.digest:
        print(digest(bytes(range(32)), block_data(*args.digest)).hex())
        return 0
    return self_test(args.seed)


if __name__ == "__main__":
    sys.exit(main())
