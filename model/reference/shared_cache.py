# ============================================================================
# shared_cache.py : tree PLRU and L0 prediction of line fetches
# ============================================================================

import itertools

from checker import Ambiguous

WAYS = 4
SETS = 64
BANKS = 2
L0_LINES = 16

# Node numbers of the tree: the root picks a pair, each leaf a way in it
ROOT = 0
LEFT = 1
RIGHT = 2


def bank_and_set(line):
    """Bank (address bit 6) and set (address bits 12:7) of a line address
    (byte address bits 31:6)."""
    return line & 1, (line >> 1) & (SETS - 1)


def line_of(bank, set_index, tag):
    return (tag << 7) | (set_index << 1) | bank


# ----------------------------------------------------------------------------
# One set under every fill order
# ----------------------------------------------------------------------------

def touch(bits, way):
    """Point every node on the path away from the touched way."""
    root, left, right = bits
    root = 1 - (way >> 1)
    if way >> 1:
        right = 1 - (way & 1)
    else:
        left = 1 - (way & 1)
    return root, left, right


def tree_victim(bits):
    root, left, right = bits
    return 2 + right if root else left


class TreeSet:
    """The specification fixes tree PLRU but not the way that a fill takes
    while invalid ways remain, nor the tree after an invalidate. Every such
    choice is kept as a candidate, and a lookup whose hit or miss differs
    between candidates is refused."""

    def __init__(self):
        self.candidates = {((None,) * WAYS, bits, frozenset(), frozenset())
                           for bits in itertools.product((0, 1), repeat=3)}

    def lookup(self, line):
        outcomes = set()
        following = set()
        for ways, bits, ways_hit, decisions in self.candidates:
            if line in ways:
                outcomes.add(True)
                way = ways.index(line)
                following.add((ways, touch(bits, way), ways_hit | {way}, decisions))
                continue
            outcomes.add(False)
            free = [way for way in range(WAYS) if ways[way] is None]
            steered = set()
            if not free:
                free = [tree_victim(bits)]
                leaf = RIGHT if bits[ROOT] else LEFT
                steered = {(ROOT, bits[ROOT]), (leaf, bits[leaf])}
            for way in free:
                filled = list(ways)
                filled[way] = line
                following.add((tuple(filled), touch(bits, way), ways_hit, decisions | steered))
        if len(outcomes) > 1:
            raise Ambiguous("line 0x%x may hit or miss, depending on the fill order" % (line << 6))
        self.candidates = following
        return outcomes.pop()

    def covered(self):
        """True when, for every candidate, every way has served a hit and
        every node has steered a victim both ways."""
        return all(len(ways_hit) == WAYS and len(decisions) == 6
                   for _, _, ways_hit, decisions in self.candidates)


# ----------------------------------------------------------------------------
# Both banks and one checker's L0
# ----------------------------------------------------------------------------

class SharedCacheModel:
    def __init__(self):
        self.sets = {}

    def lookup(self, line):
        key = bank_and_set(line)
        if key not in self.sets:
            self.sets[key] = TreeSet()
        return self.sets[key].lookup(line)


class L0Model:
    """Direct-mapped, 16 lines of 64 bytes, empty after an invalidate."""

    def __init__(self):
        self.lines = [None] * L0_LINES

    def misses(self, line):
        index = line % L0_LINES
        if self.lines[index] == line:
            return False
        self.lines[index] = line
        return True


def predict_bursts(visits):
    """Lines that one checker's visits fetch over AXI4, in order, from
    invalid caches. visits lists the lines of its executed instructions,
    with repeats of one line collapsed."""
    shared = SharedCacheModel()
    l0 = L0Model()
    bursts = []
    for line in visits:
        if l0.misses(line) and not shared.lookup(line):
            bursts.append(line)
    return bursts


# ----------------------------------------------------------------------------
# Sequence design
# ----------------------------------------------------------------------------

# Faults of a tree PLRU, each simulated with a fixed fill order: a node read
# as a constant, a node written inverted or never, a touch that writes the
# other leaf, no touch at all, a victim that also takes a way of the other
# pair, a fill that is written nowhere, and a way whose tag is never written
TREE_FAULTS = ([("read", node, value) for node in (ROOT, LEFT, RIGHT) for value in (0, 1)]
               + [("inverted", node, 0) for node in (ROOT, LEFT, RIGHT)]
               + [("frozen", node, 0) for node in (ROOT, LEFT, RIGHT)]
               + [("other_leaf", 0, 0), ("no_touch", 0, 0), ("double", 0, 0), ("double", 1, 0),
                  ("no_fill", 0, 0)]
               + [("lost_way", way, 0) for way in range(WAYS)])


def faulty_outcomes(sequence, order, fault):
    kind, node, value = fault
    ways = [None] * WAYS
    bits = [0, 0, 0]
    outcomes = []
    for line in sequence:
        if line in ways:
            outcomes.append(True)
            chosen = [ways.index(line)]
        else:
            outcomes.append(False)
            free = [way for way in order if ways[way] is None]
            if free:
                chosen = [free[0]]
            else:
                read = list(bits)
                if kind == "read":
                    read[node] = value
                chosen = [tree_victim(read)]
                if kind == "double" and read[ROOT] != node:
                    chosen.append(2 * node + read[LEFT + node])
                if kind == "no_fill":
                    chosen = []
            for way in chosen:
                if not (kind == "lost_way" and way == node):
                    ways[way] = line
        if kind == "no_touch" or not chosen:
            continue
        way = chosen[0]
        pair = way >> 1
        written = {ROOT: 1 - pair, LEFT + pair: 1 - (way & 1)}
        if kind == "other_leaf":
            written = {ROOT: 1 - pair, RIGHT - pair: 1 - (way & 1)}
        if kind == "inverted" and node in written:
            written[node] = 1 - written[node]
        if kind == "frozen":
            written.pop(node, None)
        for written_node, bit in written.items():
            bits[written_node] = bit
    return outcomes


def set_outcomes(sequence):
    tree = TreeSet()
    outcomes = [tree.lookup(line) for line in sequence]
    return outcomes, tree.covered()


def exposes_every_fault(sequence, outcomes):
    for order in itertools.permutations(range(WAYS)):
        for fault in TREE_FAULTS:
            if faulty_outcomes(sequence, order, fault) == outcomes:
                return False
    return True


DESIGN_TRIALS = 5000


def design_sequences(rng, count, length, tags):
    """Lookup sequences of one set, as tag numbers. Each fills the four
    ways, is predictable whatever the fill order, has every way hit and
    every node steer a victim both ways, and tells every fault of
    TREE_FAULTS from tree PLRU, whatever the fill order."""
    sequences = []
    for _ in range(DESIGN_TRIALS):
        sequence = list(range(WAYS))
        tries = 0
        while len(sequence) < length and tries < 100:
            tries += 1
            tag = rng.randrange(tags)
            if tag == sequence[-1]:
                continue
            try:
                set_outcomes(sequence + [tag])
            except Ambiguous:
                continue
            sequence.append(tag)
        if len(sequence) < length:
            continue
        outcomes, covered = set_outcomes(sequence)
        if covered and exposes_every_fault(sequence, outcomes):
            sequences.append(sequence)
            if len(sequences) == count:
                return sequences
    raise ValueError("no %d sequences of %d lookups found in %d trials" % (count, length, DESIGN_TRIALS))
