import random

MASK32 = (1 << 32) - 1
MASK16 = (1 << 16) - 1

BANKS = 4
ENTRIES = 16
SETS = 64
WAYS = 4

KIND_EMPTY = 0
KIND_LEAF = 1
KIND_INNER = 2


# BIT FIELDS

def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def put(word, lsb, width, value):
    mask = ((1 << width) - 1) << lsb
    return (word & ~mask) | ((value << lsb) & mask)


# BOXES
# A box is a list of three (exponent, lo, hi) tuples, one per axis.

def pack_box(box):
    word = 0
    for axis, (exponent, lo, hi) in enumerate(box):
        word = put(word, 32 * axis, 16, lo)
        word = put(word, 32 * axis + 16, 16, hi)
        word = put(word, 96 + 4 * axis, 4, exponent)
    return word


def unpack_box(word):
    return [(field(word, 96 + 4 * axis, 4), field(word, 32 * axis, 16), field(word, 32 * axis + 16, 16))
            for axis in range(3)]


def box_bounds(box):
    return [(lo << exponent, hi << exponent) for exponent, lo, hi in box]


# NODE WORD

def encode_node(header, children, scale, base, kinds):
    """header: three (h_lo, h_hi); children: four lists of three (c_lo, c_hi); scale: three exponents."""
    word = 0
    for i in range(4):
        for axis in range(3):
            c_lo, c_hi = children[i][axis]
            word = put(word, 48 * i + 16 * axis, 8, c_lo)
            word = put(word, 48 * i + 16 * axis + 8, 8, c_hi)
    for axis in range(3):
        h_lo, h_hi = header[axis]
        word = put(word, 192 + 16 * axis, 8, h_lo)
        word = put(word, 192 + 16 * axis + 8, 8, h_hi)
        word = put(word, 240 + 5 * axis, 5, scale[axis])
    word = put(word, 256, 32, base >> 2)
    for i in range(4):
        word = put(word, 288 + 2 * i, 2, kinds[i])
    return word


def node_base(word, bank):
    return (field(word, 256, 32) << 2) | bank


def node_kinds(word):
    return [field(word, 288 + 2 * i, 2) for i in range(4)]


# DECODE

def round_out(lo, hi, exponent):
    low = (lo >> exponent) & MASK16
    high = ((hi >> exponent) + (1 if hi & ((1 << exponent) - 1) else 0)) & MASK16
    return low, high


def decode(word, parent_box):
    """Return (return word bits [435:0], own box packed in 108 bits) for one node and its parent box."""
    result = 0
    own = []
    for axis in range(3):
        parent_exponent, lo_p, hi_p = parent_box[axis]
        scale = field(word, 240 + 5 * axis, 5)
        p_lo = (lo_p << parent_exponent) & MASK32
        p_hi = (hi_p << parent_exponent) & MASK32
        h_lo = (p_lo + (field(word, 192 + 16 * axis, 8) << scale)) & MASK32
        h_hi = (p_hi - (field(word, 192 + 16 * axis + 8, 8) << scale)) & MASK32
        exponent = min(15, max(0, h_hi.bit_length() - 15))
        for i in range(4):
            c_lo = (h_lo + (field(word, 48 * i + 16 * axis, 8) << scale)) & MASK32
            c_hi = (h_hi - (field(word, 48 * i + 16 * axis + 8, 8) << scale)) & MASK32
            low, high = round_out(c_lo, c_hi, exponent)
            result = put(result, 96 * i + 32 * axis, 16, low)
            result = put(result, 96 * i + 32 * axis + 16, 16, high)
        result = put(result, 384 + 4 * axis, 4, exponent)
        low, high = round_out(h_lo, h_hi, exponent)
        own.append((exponent, low, high))
    result = put(result, 396, 8, field(word, 288, 8))
    result = put(result, 404, 32, field(word, 256, 32))
    return result, pack_box(own)


def return_boxes(result):
    boxes = []
    for i in range(4):
        box = []
        for axis in range(3):
            exponent = field(result, 384 + 4 * axis, 4)
            box.append((exponent, field(result, 96 * i + 32 * axis, 16), field(result, 96 * i + 32 * axis + 16, 16)))
        boxes.append(box)
    return boxes


def return_word(result, error, hit, bank, entry, tag):
    word = 0 if error else result
    word = put(word, 436, 1, error)
    word = put(word, 437, 1, hit)
    word = put(word, 438, 2, bank)
    word = put(word, 440, 5, entry)
    word = put(word, 445, 3, tag)
    return word


def request_word(node, parent, entry, root, tag):
    word = put(0, 0, 34, node)
    word = put(word, 34, 5, parent)
    word = put(word, 39, 5, entry)
    word = put(word, 44, 1, root)
    return put(word, 45, 3, tag)


def bank_of(node):
    return node & 3


def set_of(node):
    return (node >> 2) & 63


def tag_of(node):
    return node >> 8


# ENCODE OF A TRUE BOX AGAINST ITS PARENT

def contains(outer, inner):
    return all(o_lo <= i_lo and i_hi <= o_hi for (o_lo, o_hi), (i_lo, i_hi) in zip(outer, inner))


def choose_scale(parent_bounds):
    scale = []
    for lo, hi in parent_bounds:
        s = 0
        while ((hi - lo) >> s) > 255:
            s += 1
        scale.append(s)
    return scale


def encode_against(parent_box, true_box, child_boxes, base, kinds):
    """Quantize a node's true box and its children's true boxes outward, relative to the parent box."""
    parent_bounds = box_bounds(parent_box)
    scale = choose_scale(parent_bounds)
    header = []
    header_bounds = []
    for axis in range(3):
        p_lo, p_hi = parent_bounds[axis]
        t_lo, t_hi = true_box[axis]
        s = scale[axis]
        h_lo = (t_lo - p_lo) >> s
        h_hi = (p_hi - t_hi) >> s
        header.append((h_lo, h_hi))
        header_bounds.append((p_lo + (h_lo << s), p_hi - (h_hi << s)))
    children = []
    for i in range(4):
        deltas = []
        for axis in range(3):
            hb_lo, hb_hi = header_bounds[axis]
            if child_boxes[i] is None:
                deltas.append((0, 0))
                continue
            c_lo, c_hi = child_boxes[i][axis]
            deltas.append(((c_lo - hb_lo) >> scale[axis], (hb_hi - c_hi) >> scale[axis]))
        children.append(deltas)
    return encode_node(header, children, scale, base, kinds)


def random_sub_box(rng, bounds, shrink):
    box = []
    for lo, hi in bounds:
        extent = hi - lo
        size = max(1, int(extent * rng.uniform(shrink, 0.9)))
        start = lo + rng.randint(0, max(0, extent - size))
        box.append((start, min(hi, start + size)))
    return box


# SCENE AND TREES

def scene_box():
    return [(14, 0x0010, 0xFFF0), (14, 0x0100, 0xF800), (13, 0x0200, 0xFF00)]


class Scene:
    """Node image of L2: trees per bank that obey child i = base + 4*i in the node's own bank."""

    def __init__(self, nodes, seed):
        self.rng = random.Random(seed)
        self.nodes = nodes
        self.image = {}
        self.scene = scene_box()
        self.hot_roots = []
        self.cold_roots = []
        self.parent_of = {}
        self.parent_box = {}

    def node_index(self, bank, slot):
        return 4 * slot + bank

    def build_tree(self, bank, first_slot, depth, fanout_inner):
        """Breadth-first tree from first_slot; every node at a level above the last has fanout_inner inner children."""
        root = self.node_index(bank, first_slot)
        next_slot = first_slot + 1
        scene_bounds = box_bounds(self.scene)
        root_true = random_sub_box(self.rng, scene_bounds, 0.6)
        level = [(root, self.scene, root_true)]
        for height in range(depth, 0, -1):
            following = []
            for node, parent_box, true_box in level:
                if height > 1:
                    base = self.node_index(bank, next_slot)
                    next_slot += 4
                else:
                    base = (self.rng.getrandbits(32) << 2) | bank
                kinds = []
                child_true = []
                for i in range(4):
                    if height > 1 and i < fanout_inner:
                        kinds.append(KIND_INNER)
                    else:
                        kinds.append(KIND_LEAF if self.rng.random() < 0.8 else KIND_EMPTY)
                    child_true.append(random_sub_box(self.rng, true_box, 0.3) if kinds[i] != KIND_EMPTY else None)
                word = encode_against(parent_box, true_box, child_true, base, kinds)
                self.image[node] = word
                self.parent_box[node] = parent_box
                result, own = decode(word, parent_box)
                decoded = return_boxes(result)
                own_bounds = box_bounds(unpack_box(own))
                assert contains(own_bounds, true_box), "own box not conservative"
                for i in range(4):
                    if child_true[i] is not None:
                        assert contains(box_bounds(decoded[i]), child_true[i]), "child box not conservative"
                    if kinds[i] == KIND_INNER:
                        child = base + 4 * i
                        self.parent_of[child] = node
                        following.append((child, unpack_box(own), child_true[i]))
            level = following
        return root, next_slot

    def fill(self, hot_depth, cold_depth):
        slots_per_bank = self.nodes // BANKS
        for bank in range(BANKS):
            hot_root, end = self.build_tree(bank, 0, hot_depth, 4)
            assert end <= 128, "hot tree too large"
            cold_root, end = self.build_tree(bank, 128, cold_depth, 4)
            assert end <= slots_per_bank, "cold tree too large"
            self.hot_roots.append(hot_root)
            self.cold_roots.append(cold_root)
        for node in range(self.nodes):
            if node not in self.image:
                self.image[node] = self.rng.getrandbits(384)

    def hot_lines_fit(self):
        per_set = {}
        for node in self.image:
            if (node >> 2) < 128:
                key = (bank_of(node), set_of(node))
                per_set[key] = per_set.get(key, 0) + 1
        return max(per_set.values()) <= WAYS


# CACHE BEHAVIOUR SEEN AT THE PORTS

class CacheView:
    """Which nodes can hit: a node hits only after a good read of its line since the last invalidation."""

    def __init__(self):
        self.filled = set()

    def invalidate(self):
        self.filled.clear()

    def fill(self, node, error):
        if not error:
            self.filled.add(node)

    def may_hit(self, node):
        return node in self.filled
