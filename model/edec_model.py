#!/usr/bin/env python3
"""Reference model of the edec entropy decoder, its stream encoder and self-check."""

import argparse
import os
import random
import re
import sys

WORD_BITS = 128
CTU_SIZE = 64
CTX_INIT_CYCLES = 64
FILL_CYCLES = 4
DRAIN_CYCLES = 4
DEFAULT_BYPASS_LANES = 4
MAX_MAGNITUDE = 32767

# Slice end status
END_OK = 0
END_TRUNCATED = 1
END_PAST_PICTURE = 2
STATUS_NAMES = {END_OK: "OK", END_TRUNCATED: "TRUNCATED", END_PAST_PICTURE: "PAST_PICTURE"}

# Syntax element word types
SE_CTU = 1
SE_CU = 2
SE_MVD = 3
SE_TU = 4
SE_SLICE_END = 5

# Context index bases
CTX_QT_SPLIT = 0
CTX_MT_SPLIT = 6
CTX_SPLIT_TYPE = 12
CTX_SPLIT_DIR = 14
CTX_SKIP = 17
CTX_MERGE = 20
CTX_PRED_MODE = 21
CTX_MPM_FLAG = 24
CTX_MPM_IDX = 25
CTX_CHROMA_MODE = 26
CTX_MVD_GT0 = 27
CTX_MVD_GT1 = 29
CTX_CBF_ROOT = 31
CTX_CBF_U = 32
CTX_CBF_V = 33
CTX_CBF_Y = 34
CTX_SRX_LUMA = 36
CTX_SRY_LUMA = 39
CTX_SRX_CHROMA = 42
CTX_SRY_CHROMA = 45
CTX_CHROMA_COEF = 48
CTX_LUMA_COEF = 64
COEF_SIG = 0
COEF_GT1 = 8
COEF_GT2 = 12

# Bin kinds, numbered as the engine operation codes
BIN_CONTEXT = 1
BIN_BYPASS = 2
BIN_TERMINATE = 3


PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "edec_pkg.sv")


def package_parameter(name, default=None):
    with open(PACKAGE) as handle:
        match = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if match:
        return int(match.group(1))
    if default is None:
        sys.exit("%s not found in %s" % (name, PACKAGE))
    return default


def use_package_costs():
    """Takes the fixed slice costs from the package where it defines them, since they follow the RTL."""
    global CTX_INIT_CYCLES, FILL_CYCLES, DRAIN_CYCLES
    CTX_INIT_CYCLES = package_parameter("CTX_INIT_CYCLES", CTX_INIT_CYCLES)
    FILL_CYCLES = package_parameter("FILL_CYCLES", FILL_CYCLES)
    DRAIN_CYCLES = package_parameter("DRAIN_CYCLES", DRAIN_CYCLES)


def initial_models():
    table = [0] * 256
    spans = [
        (0, 6, 8192), (6, 12, 6144), (12, 17, 8192), (17, 21, 6144),
        (21, 24, 4096), (24, 25, 10240), (25, 26, 8192), (26, 27, 6144),
        (27, 29, 10240), (29, 31, 6144), (31, 32, 10240), (32, 34, 6144),
        (34, 48, 10240),
    ]
    for first, end, value in spans:
        for index in range(first, end):
            table[index] = value
    for base in range(CTX_CHROMA_COEF, 256, 16):
        for offset in range(16):
            table[base + offset] = 6144 if offset < COEF_GT1 else 4096
    return table


INITIAL_MODELS = initial_models()


class SliceTruncated(Exception):
    pass


class BinEngine:
    """Context models, bin accounting and engine operations, common to both directions."""

    def __init__(self, lanes, trace=False):
        self.lanes = lanes
        self.pa = list(INITIAL_MODELS)
        self.pb = list(INITIAL_MODELS)
        self.bins = 0
        self.context_bins = 0
        self.bypass_bins = 0
        self.terminate_bins = 0
        self.runs = []
        self.operations = 0
        self.previous_kind = None
        self.bin_operations = [] if trace else None

    def _open(self, kind):
        continuing = (kind == BIN_BYPASS and self.previous_kind == BIN_BYPASS
                      and self.runs[-1] % self.lanes != 0)
        if not continuing:
            self._operation_boundary()
            self.operations += 1
        if kind == BIN_BYPASS:
            if self.previous_kind != BIN_BYPASS:
                self.runs.append(0)
            self.runs[-1] += 1
            self.bypass_bins += 1
        elif kind == BIN_CONTEXT:
            self.context_bins += 1
        else:
            self.terminate_bins += 1
        self.previous_kind = kind
        if self.bin_operations is not None:
            self.bin_operations.append(self.operations - 1)
        self.bins += 1

    def _operation_boundary(self):
        pass

    def _split(self, index, range_value):
        q = (self.pa[index] + self.pb[index]) >> 1
        mps = q >> 13
        qlps = (16383 - q) if mps else q
        rlps = ((((range_value >> 5) & 15) * (qlps >> 8)) >> 1) + 4
        return mps, rlps

    def _update(self, index, value):
        pa = self.pa[index]
        pb = self.pb[index]
        if value:
            self.pa[index] = pa + ((16384 - pa) >> 4)
            self.pb[index] = pb + ((16384 - pb) >> 7)
        else:
            self.pa[index] = pa - (pa >> 4)
            self.pb[index] = pb - (pb >> 7)

    def ideal_cycles(self):
        chunks = sum((run + self.lanes - 1) // self.lanes for run in self.runs)
        ideal = (CTX_INIT_CYCLES + FILL_CYCLES + DRAIN_CYCLES
                 + self.context_bins + self.terminate_bins + chunks)
        assert ideal == CTX_INIT_CYCLES + FILL_CYCLES + DRAIN_CYCLES + self.operations
        return ideal


class ArithmeticDecoder(BinEngine):

    def __init__(self, words, lanes, trace=False):
        super().__init__(lanes, trace)
        self.words = words
        self.limit = WORD_BITS * len(words)
        self.position = 0
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self._next_bit()

    def _next_bit(self):
        position = self.position
        self.position += 1
        if position >= self.limit:
            return 0
        return (self.words[position >> 7] >> (127 - (position & 127))) & 1

    def _operation_boundary(self):
        if self.operations and self.position > self.limit:
            raise SliceTruncated()

    def finish(self):
        self._operation_boundary()

    @property
    def bits_read(self):
        return self.position

    def context(self, index, want=None):
        self._open(BIN_CONTEXT)
        mps, rlps = self._split(index, self.range)
        rmps = self.range - rlps
        if self.offset < rmps:
            value = mps
            self.range = rmps
        else:
            value = 1 - mps
            self.offset -= rmps
            self.range = rlps
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._next_bit()
        self._update(index, value)
        return value

    def bypass(self, want=None):
        self._open(BIN_BYPASS)
        self.offset = (self.offset << 1) | self._next_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self, want=None):
        self._open(BIN_TERMINATE)
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._next_bit()
        return 0


class ArithmeticEncoder(BinEngine):
    """H.264 encoder with a 10-bit low register. A bin can be flipped on purpose to test the checks."""

    def __init__(self, lanes, corrupt_bin=None, trace=False):
        super().__init__(lanes, trace)
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first_bit = True
        self.bits = []
        self.flushed = False
        self.corrupt_bin = corrupt_bin

    def _coded(self, want):
        if self.bins - 1 == self.corrupt_bin:
            return 1 - want
        return want

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def _renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def context(self, index, want):
        self._open(BIN_CONTEXT)
        value = self._coded(want)
        mps, rlps = self._split(index, self.range)
        self.range -= rlps
        if value != mps:
            self.low += self.range
            self.range = rlps
        self._renormalize()
        self._update(index, value)
        return want

    def bypass(self, want):
        self._open(BIN_BYPASS)
        value = self._coded(want)
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self._put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        return want

    def terminate(self, want):
        self._open(BIN_TERMINATE)
        self._encode_terminate(self._coded(want))
        return want

    def _encode_terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self.range = 2
            self._renormalize()
            self._put_bit((self.low >> 9) & 1)
            self.bits.append((self.low >> 8) & 1)
            self.bits.append(1)
            self.flushed = True
        else:
            self._renormalize()

    def finish(self):
        # A slice that runs past the picture stops after a terminating 0, so we close the
        # arithmetic code with a terminating 1 that the decoder never reads.
        if not self.flushed:
            self._encode_terminate(1)

    def words(self):
        bits = self.bits + [0] * (-len(self.bits) % WORD_BITS)
        words = []
        for start in range(0, len(bits), WORD_BITS):
            word = 0
            for bit in bits[start:start + WORD_BITS]:
                word = (word << 1) | bit
            words.append(word)
        return words


_DIAGONAL_CACHE = {}


def reverse_diagonal(width, height):
    key = (width, height)
    if key not in _DIAGONAL_CACHE:
        order = []
        for d in range(width + height - 1):
            for y in range(min(d, height - 1), -1, -1):
                x = d - y
                if x < width:
                    order.append((x, y))
        order.reverse()
        _DIAGONAL_CACHE[key] = order
    return _DIAGONAL_CACHE[key]


def log2(value):
    return value.bit_length() - 1


def luma_set(tw, th, inter_slice):
    size_class = min(max(log2(tw) + log2(th) - 4, 0), 5)
    return 6 * (1 if inter_slice else 0) + size_class


class Picture:

    def __init__(self, width, height):
        assert width % 8 == 0 and height % 8 == 0
        assert 8 <= width <= 7680 and 8 <= height <= 4320
        self.width = width
        self.height = height
        self.columns = (width + CTU_SIZE - 1) // CTU_SIZE
        self.rows = (height + CTU_SIZE - 1) // CTU_SIZE
        self.ctus = self.columns * self.rows

    def register(self):
        return self.width | (self.height << 16)


class SliceParameters:

    def __init__(self, ctu_x, ctu_y, inter):
        self.ctu_x = ctu_x
        self.ctu_y = ctu_y
        self.inter = inter

    def register(self):
        return self.ctu_x | (self.ctu_y << 8) | (int(self.inter) << 16)


class SliceResult:

    def __init__(self, walker, engine):
        self.se = walker.se
        self.cg = walker.cg
        self.status = walker.status
        self.ctus = walker.ctus_started
        self.elements = walker.elements
        self.coding_units = walker.coding_units
        self.bins = engine.bins
        self.context_bins = engine.context_bins
        self.bypass_bins = engine.bypass_bins
        self.terminate_bins = engine.terminate_bins
        self.operations = engine.operations
        self.last_kind = engine.previous_kind
        self.ideal = engine.ideal_cycles()
        self.bin_operations = engine.bin_operations


class SyntaxWalker:
    """Walks the slice syntax with bins from a decoder, or with values from a policy into an encoder."""

    def __init__(self, picture, parameters, engine, policy=None):
        self.picture = picture
        self.parameters = parameters
        self.inter = parameters.inter
        self.engine = engine
        self.policy = policy
        self.encoding = policy is not None
        self.se = []
        self.cg = []
        self.elements = []
        self.coding_units = []
        self.status = END_OK
        self.ctus_started = 0
        self.first_address = parameters.ctu_y * picture.columns + parameters.ctu_x
        self.map_columns = picture.width // 4
        self.cu_map = [None] * (self.map_columns * (picture.height // 4))

    # Policy access and element records

    def _choose(self, name, *arguments):
        if self.policy is None:
            return None
        return getattr(self.policy, name)(*arguments)

    def _record(self, name, value):
        self.elements.append((name, value, self.engine.operations))

    @staticmethod
    def _pick(plan, index):
        return None if plan is None else plan[index]

    def _want(self, condition):
        return int(condition) if self.encoding else None

    # Slice and CTU loop

    def run(self):
        address = self.first_address
        self._choose("begin_slice", self.picture, self.parameters)
        try:
            while True:
                ctu_x = address % self.picture.columns
                ctu_y = address // self.picture.columns
                self._choose("ctu_start", address, ctu_x, ctu_y)
                self.se.append((SE_CTU << 60) | (ctu_x << 53) | (ctu_y << 46))
                self.ctus_started += 1
                self._coding_tree(ctu_x * CTU_SIZE, ctu_y * CTU_SIZE, CTU_SIZE, CTU_SIZE, 0, 0, self.engine.bins - 1)
                last = address == self.picture.ctus - 1
                want = self._choose("end_of_slice", address, self.ctus_started, last)
                end = self.engine.terminate(self._want(want))
                self._record("end_of_slice_flag", end)
                address += 1
                if end:
                    break
                if last:
                    self.status = END_PAST_PICTURE
                    break
            self.engine.finish()
        except SliceTruncated:
            self.status = END_TRUNCATED
        self.se.append((SE_SLICE_END << 60) | (self.status << 58) | (self.ctus_started << 42))
        return SliceResult(self, self.engine)

    # Neighbours

    def _neighbour(self, x, y):
        if x < 0 or y < 0 or x >= self.picture.width or y >= self.picture.height:
            return None
        address = (y // CTU_SIZE) * self.picture.columns + x // CTU_SIZE
        if address < self.first_address:
            return None
        info = self.cu_map[(y >> 2) * self.map_columns + (x >> 2)]
        assert info is not None, "neighbour not decoded"
        return info

    def _neighbours(self, x, y):
        return [info for info in (self._neighbour(x, y - 1), self._neighbour(x - 1, y)) if info is not None]

    def _fill_map(self, x, y, w, h, info):
        for row in range(y >> 2, (y + h) >> 2):
            start = row * self.map_columns
            for column in range(x >> 2, (x + w) >> 2):
                self.cu_map[start + column] = info

    # Partitioning

    def _coding_tree(self, x, y, w, h, qtd, mtd, size_bin):
        width = self.picture.width
        height = self.picture.height
        if x >= width or y >= height:
            return
        if x + w > width or y + h > height:
            self._quad_children(x, y, w, h, qtd, size_bin)
            return

        bt_h = h >= 8
        bt_v = w >= 8
        eqt_h = h >= 16 and w >= 8
        eqt_v = w >= 16 and h >= 8
        qt_allowed = mtd == 0 and w > 8
        mt_allowed = mtd < 3 and (bt_h or bt_v)
        plan = None
        if self.policy is not None:
            options = []
            if mt_allowed:
                options += [(0, 0)] * bt_h + [(0, 1)] * bt_v + [(1, 0)] * eqt_h + [(1, 1)] * eqt_v
            node = {"x": x, "y": y, "w": w, "h": h, "qtd": qtd, "mtd": mtd,
                    "inter": self.inter, "picture": self.picture}
            plan = self.policy.split(node, qt_allowed, options)
            assert plan is None or plan == "quad" and qt_allowed or plan in options

        qt = 0
        if qt_allowed:
            deeper = sum(1 for info in self._neighbours(x, y) if info[0] > qtd)
            qt = self.engine.context(CTX_QT_SPLIT + deeper + 3 * (w != 64), self._want(plan == "quad"))
            self._record("qt_split_flag", qt)
            size_bin = self.engine.bins - 1
        if qt:
            self._quad_children(x, y, w, h, qtd, size_bin)
            return

        mt = 0
        if mt_allowed:
            area = log2(w) + log2(h)
            smaller = sum(1 for info in self._neighbours(x, y) if info[1] < area)
            mt = self.engine.context(CTX_MT_SPLIT + smaller + 3 * (w * h < 1024), self._want(plan is not None))
            self._record("mt_split_flag", mt)
            size_bin = self.engine.bins - 1
        if not mt:
            self._coding_unit(x, y, w, h, qtd, mtd, size_bin)
            return

        if (bt_h or bt_v) and (eqt_h or eqt_v):
            split_type = self.engine.context(CTX_SPLIT_TYPE + (w != h), self._pick(plan, 0))
            self._record("mt_split_type", split_type)
            size_bin = self.engine.bins - 1
        else:
            split_type = 1 if (eqt_h or eqt_v) else 0
        allowed_h, allowed_v = (eqt_h, eqt_v) if split_type else (bt_h, bt_v)
        if allowed_h and allowed_v:
            direction_context = CTX_SPLIT_DIR + (0 if w > h else 1 if w == h else 2)
            vertical = self.engine.context(direction_context, self._pick(plan, 1))
            self._record("mt_split_dir", vertical)
            size_bin = self.engine.bins - 1
        else:
            vertical = int(allowed_v)

        depth = mtd + 1
        if split_type == 0 and not vertical:
            parts = [(x, y, w, h // 2), (x, y + h // 2, w, h // 2)]
        elif split_type == 0:
            parts = [(x, y, w // 2, h), (x + w // 2, y, w // 2, h)]
        elif not vertical:
            parts = [(x, y, w, h // 4), (x, y + h // 4, w // 2, h // 2),
                     (x + w // 2, y + h // 4, w // 2, h // 2), (x, y + 3 * h // 4, w, h // 4)]
        else:
            parts = [(x, y, w // 4, h), (x + w // 4, y, w // 2, h // 2),
                     (x + w // 4, y + h // 2, w // 2, h // 2), (x + 3 * w // 4, y, w // 4, h)]
        for part in parts:
            self._coding_tree(*part, qtd, depth, size_bin)

    def _quad_children(self, x, y, w, h, qtd, size_bin):
        half_w = w // 2
        half_h = h // 2
        for dy in (0, half_h):
            for dx in (0, half_w):
                self._coding_tree(x + dx, y + dy, half_w, half_h, qtd + 1, 0, size_bin)

    # Coding unit

    def _coding_unit(self, x, y, w, h, qtd, mtd, size_bin):
        engine = self.engine
        neighbours = self._neighbours(x, y)
        cu = {"x": x, "y": y, "w": w, "h": h, "qtd": qtd, "mtd": mtd, "inter": self.inter,
              "picture": self.picture}
        fields = {"skip": 0, "intra": 0, "merge_idx": 0, "mpm_flag": 0, "mpm_idx": 0, "rem_mode": 0,
                  "chroma_mode": 0, "cbf_root": 0, "cbf_u": 0, "cbf_v": 0}
        statistics = {"x": x, "y": y, "w": w, "h": h, "set_known_bin": size_bin, "first_sig_bin": None,
                      "luma_set": None, "start_bin": engine.bins, "last_luma_bin": None}

        skip = 0
        if self.inter:
            want = self._choose("skip", cu)
            skipped = sum(1 for info in neighbours if info[2])
            skip = engine.context(CTX_SKIP + skipped, self._want(want))
            self._record("skip_flag", skip)
        if skip:
            want = self._choose("merge_idx", cu)
            fields["skip"] = 1
            fields["merge_idx"] = self._truncated_unary_bypass(CTX_MERGE, want)
            self._record("merge_idx", fields["merge_idx"])
            self._fill_map(x, y, w, h, (qtd, log2(w) + log2(h), 1, 0))
            self._send_cu(x, y, w, h, qtd, mtd, fields)
            self.coding_units.append(statistics)
            return

        intra = 1
        if self.inter:
            want = self._choose("intra", cu)
            intra_count = sum(1 for info in neighbours if info[3])
            intra = engine.context(CTX_PRED_MODE + intra_count, self._want(want))
            self._record("pred_mode_flag", intra)
        fields["intra"] = intra
        self._fill_map(x, y, w, h, (qtd, log2(w) + log2(h), 0, intra))
        chroma = w >= 8 and h >= 8

        if intra:
            plan = self._choose("intra_mode", cu)
            fields["mpm_flag"] = engine.context(CTX_MPM_FLAG, self._pick(plan, 0))
            self._record("mpm_flag", fields["mpm_flag"])
            if fields["mpm_flag"]:
                fields["mpm_idx"] = engine.context(CTX_MPM_IDX, self._pick(plan, 1))
                self._record("mpm_idx", fields["mpm_idx"])
            else:
                fields["rem_mode"] = self._fixed_bypass(5, self._pick(plan, 2))
                self._record("rem_mode", fields["rem_mode"])
            fields["chroma_mode"] = self._truncated_unary_bypass(CTX_CHROMA_MODE, self._pick(plan, 3))
            self._record("chroma_mode", fields["chroma_mode"])
            fields["cbf_root"] = 1
            if chroma:
                plan = self._choose("chroma_cbf", cu)
                fields["cbf_u"] = engine.context(CTX_CBF_U, self._pick(plan, 0))
                self._record("cbf_u", fields["cbf_u"])
                fields["cbf_v"] = engine.context(CTX_CBF_V, self._pick(plan, 1))
                self._record("cbf_v", fields["cbf_v"])
        else:
            plan = self._choose("mvd", cu)
            mvd_x = self._mvd(0, self._pick(plan, 0))
            mvd_y = self._mvd(1, self._pick(plan, 1))
            self.se.append((SE_MVD << 60) | (mvd_x << 44) | (mvd_y << 28))
            plan = self._choose("inter_cbf", cu, chroma)
            fields["cbf_root"] = engine.context(CTX_CBF_ROOT, self._pick(plan, 0))
            self._record("cbf_root", fields["cbf_root"])
            if fields["cbf_root"] and chroma:
                fields["cbf_u"] = engine.context(CTX_CBF_U, self._pick(plan, 1))
                self._record("cbf_u", fields["cbf_u"])
                fields["cbf_v"] = engine.context(CTX_CBF_V, self._pick(plan, 2))
                self._record("cbf_v", fields["cbf_v"])
        self._send_cu(x, y, w, h, qtd, mtd, fields)

        if fields["cbf_root"]:
            tile_w = min(w, 32)
            tile_h = min(h, 32)
            base = CTX_LUMA_COEF + 16 * luma_set(tile_w, tile_h, self.inter)
            statistics["luma_set"] = luma_set(tile_w, tile_h, self.inter)
            for tile_y in range(y, y + h, tile_h):
                for tile_x in range(x, x + w, tile_w):
                    want = self._choose("cbf_y", cu, tile_x, tile_y, tile_w, tile_h)
                    cbf_y = engine.context(CTX_CBF_Y + (0 if intra else 1), self._want(want))
                    self._record("cbf_y", cbf_y)
                    if cbf_y:
                        sig_bin = self._residual(0, cu, tile_x, tile_y, tile_w, tile_h, base)
                        if statistics["first_sig_bin"] is None:
                            statistics["first_sig_bin"] = sig_bin
                        statistics["last_luma_bin"] = engine.bins - 1
            if fields["cbf_u"]:
                self._residual(1, cu, x // 2, y // 2, w // 2, h // 2, CTX_CHROMA_COEF)
            if fields["cbf_v"]:
                self._residual(2, cu, x // 2, y // 2, w // 2, h // 2, CTX_CHROMA_COEF)
        self.coding_units.append(statistics)

    def _send_cu(self, x, y, w, h, qtd, mtd, fields):
        word = (SE_CU << 60) | ((x >> 2) << 49) | ((y >> 2) << 38) | (log2(w) << 35) | (log2(h) << 32)
        word |= (fields["skip"] << 31) | (fields["intra"] << 30) | (fields["merge_idx"] << 27)
        word |= (fields["mpm_flag"] << 26) | (fields["mpm_idx"] << 25) | (fields["rem_mode"] << 20)
        word |= (fields["chroma_mode"] << 17) | (fields["cbf_root"] << 16)
        word |= (fields["cbf_u"] << 15) | (fields["cbf_v"] << 14) | (qtd << 12) | (mtd << 10)
        self.se.append(word)

    # Binarizations

    def _truncated_unary_bypass(self, context, value):
        first = self.engine.context(context, self._want(value is not None and value > 0))
        result = first
        if first:
            while result < 4:
                if not self.engine.bypass(self._want(value is not None and value > result)):
                    break
                result += 1
        return result

    def _fixed_bypass(self, length, value):
        result = 0
        for i in range(length - 1, -1, -1):
            want = None if value is None else (value >> i) & 1
            result |= self.engine.bypass(want) << i
        return result

    def _exp_golomb(self, k, value):
        result = 0
        ones = 0
        while ones < 15:
            want = None if value is None else int(value >= result + (1 << k))
            if not self.engine.bypass(want):
                break
            result += 1 << k
            k += 1
            ones += 1
        for i in range(k - 1, -1, -1):
            want = None if value is None else ((value - result) >> i) & 1
            result += self.engine.bypass(want) << i
        return result & 0xFFFF

    def _mvd(self, component, value):
        engine = self.engine
        name = "mvd_x" if component == 0 else "mvd_y"
        gt0 = engine.context(CTX_MVD_GT0 + component, self._want(value != 0))
        if not gt0:
            self._record(name, 0)
            return 0
        magnitude_want = None if value is None else abs(value)
        gt1 = engine.context(CTX_MVD_GT1 + component, self._want(magnitude_want is not None and magnitude_want > 1))
        if gt1:
            magnitude = 2 + self._exp_golomb(1, None if value is None else magnitude_want - 2)
        else:
            magnitude = 1
        negative = engine.bypass(self._want(value is not None and value < 0))
        result = (-magnitude if negative else magnitude) & 0xFFFF
        self._record(name, result)
        return result

    def _scan_region(self, maximum, base, value):
        result = 0
        while result < maximum:
            want = None if value is None else int(value > result)
            if not self.engine.context(base + min(result, 2), want):
                break
            result += 1
        return result

    # Residual coding

    def _residual(self, component, cu, x, y, tw, th, base):
        engine = self.engine
        plan = self._choose("residual", component, cu, x, y, tw, th)
        luma = component == 0
        srgx = 0
        srgy = 0
        if tw > 4:
            srgx = self._scan_region(tw // 4 - 1, CTX_SRX_LUMA if luma else CTX_SRX_CHROMA, self._pick(plan, 0))
            self._record("scan_region_x", srgx)
        if th > 4:
            srgy = self._scan_region(th // 4 - 1, CTX_SRY_LUMA if luma else CTX_SRY_CHROMA, self._pick(plan, 1))
            self._record("scan_region_y", srgy)
        coefficients = None if plan is None else plan[2]
        if coefficients is not None:
            for row in range(th):
                for column in range(tw):
                    if column >= 4 * (srgx + 1) or row >= 4 * (srgy + 1):
                        assert coefficients[row][column] == 0, "coefficient outside the scan region"
        self.se.append((SE_TU << 60) | (component << 58) | ((x >> 2) << 47) | ((y >> 2) << 36)
                       | (log2(tw) << 33) | (log2(th) << 30) | (srgx << 27) | (srgy << 24))

        region_w = 4 * (srgx + 1)
        region_h = 4 * (srgy + 1)
        classes = [[0] * (region_w + 2) for _ in range(region_h + 2)]
        first_sig_bin = engine.bins
        for group_x, group_y in reverse_diagonal(srgx + 1, srgy + 1):
            dc_group = 4 if (group_x == 0 and group_y == 0) else 0
            values = [0] * 16
            magnitudes = {}
            for px, py in reverse_diagonal(4, 4):
                tx = 4 * group_x + px
                ty = 4 * group_y + py
                want = None if coefficients is None else coefficients[ty][tx]
                template = (classes[ty][tx + 1], classes[ty][tx + 2], classes[ty + 1][tx],
                            classes[ty + 2][tx], classes[ty + 1][tx + 1])
                t1 = sum(template)
                t2 = sum(1 for c in template if c >= 2)
                t3 = sum(1 for c in template if c == 3)
                magnitude = engine.context(base + COEF_SIG + dc_group + min(t1, 3),
                                           self._want(want is not None and want != 0))
                if magnitude:
                    gt1 = engine.context(base + COEF_GT1 + min(t2, 3),
                                         self._want(want is not None and abs(want) > 1))
                    magnitude += gt1
                    if gt1:
                        magnitude += engine.context(base + COEF_GT2 + min(t3, 3),
                                                    self._want(want is not None and abs(want) > 2))
                    magnitudes[(px, py)] = magnitude
                classes[ty][tx] = magnitude
            for px, py in reverse_diagonal(4, 4):
                if magnitudes.get((px, py)) == 3:
                    want = None if coefficients is None else abs(coefficients[4 * group_y + py][4 * group_x + px]) - 3
                    magnitudes[(px, py)] = (3 + self._exp_golomb(0, want)) & 0xFFFF
            for px, py in reverse_diagonal(4, 4):
                if (px, py) in magnitudes:
                    want = None if coefficients is None else int(coefficients[4 * group_y + py][4 * group_x + px] < 0)
                    negative = engine.bypass(want)
                    magnitude = magnitudes[(px, py)]
                    values[4 * py + px] = (-magnitude if negative else magnitude) & 0xFFFF
            word = 0
            for position in range(16):
                word |= values[position] << (16 * position)
            self.cg.append(word)
            self._record("coefficient_group", word)
        return first_sig_bin


# Slice level entry points

def encode_slice(picture, parameters, policy, lanes=DEFAULT_BYPASS_LANES, corrupt_bin=None):
    engine = ArithmeticEncoder(lanes, corrupt_bin)
    result = SyntaxWalker(picture, parameters, engine, policy).run()
    result.bits = len(engine.bits)
    return engine.words(), result


def decode_slice(picture, parameters, words, lanes=DEFAULT_BYPASS_LANES, trace=False):
    engine = ArithmeticDecoder(words, lanes, trace)
    result = SyntaxWalker(picture, parameters, engine).run()
    result.bits = engine.bits_read
    return result


def decode_stream(picture, slices, stream, lanes=DEFAULT_BYPASS_LANES, trace=False):
    """Decodes a case: stream is a list of (last, word), split into slices by the last flags."""
    results = []
    position = 0
    for parameters in slices:
        words = []
        while True:
            last, word = stream[position]
            words.append(word)
            position += 1
            if last:
                break
        result = decode_slice(picture, parameters, words, lanes, trace)
        result.words = len(words)
        results.append(result)
    assert position == len(stream), "bitstream words left after the last slice"
    return results


# Random syntax

def random_coefficients(rng, tw, th, style):
    values = [[0] * tw for _ in range(th)]

    def magnitude(scale):
        draw = rng.random()
        if draw < 0.01:
            return MAX_MAGNITUDE - rng.randrange(3)
        if draw < 0.55:
            return 1
        if draw < 0.75:
            return 2
        return 3 + min(int(rng.expovariate(1.0 / scale)), MAX_MAGNITUDE - 3)

    if style == "one":
        if rng.random() < 0.8:
            values[0][0] = rng.choice((1, -1, 1, 2, -2))
        else:
            values[rng.randrange(min(th, 4))][rng.randrange(min(tw, 4))] = rng.choice((1, -1))
    elif style == "sparse":
        for _ in range(1 + int(rng.expovariate(0.5))):
            column = min(int(rng.expovariate(1.0 / (1.5 + tw / 16))), tw - 1)
            row = min(int(rng.expovariate(1.0 / (1.5 + th / 16))), th - 1)
            values[row][column] = magnitude(3) * rng.choice((1, -1))
    elif style == "dense":
        for row in range(th):
            for column in range(tw):
                if rng.random() < 0.85:
                    values[row][column] = magnitude(4 + 20.0 / (1 + row + column)) * rng.choice((1, -1))
    else:
        density = rng.random()
        for row in range(th):
            for column in range(tw):
                if rng.random() < density:
                    values[row][column] = magnitude(rng.choice((2, 10, 300))) * rng.choice((1, -1))
        if rng.random() < 0.1:
            values[rng.randrange(th)][rng.randrange(tw)] = rng.choice((MAX_MAGNITUDE, -MAX_MAGNITUDE))
    return values


def region_of(values, tw, th):
    srgx = 0
    srgy = 0
    for row in range(th):
        for column in range(tw):
            if values[row][column]:
                srgx = max(srgx, column // 4)
                srgy = max(srgy, row // 4)
    return srgx, srgy


class RandomPolicy:
    """Random legal syntax. Probabilities can be overridden per instance."""

    def __init__(self, rng, slice_ctus=None, **settings):
        self.rng = rng
        self.slice_ctus = slice_ctus
        self.quad = {64: 0.6, 32: 0.5, 16: 0.4}
        self.multi = 0.35
        self.skip_probability = 0.3
        self.intra_probability = 0.2
        self.cbf_root = 0.6
        self.cbf_chroma = 0.4
        self.cbf_luma = 0.6
        self.styles = (("random", 1.0),)
        self.chroma_styles = None
        self.loose_region = 0.15
        self.mvd_large = 0.05
        for name, value in settings.items():
            setattr(self, name, value)

    def _style(self, styles):
        draw = self.rng.random() * sum(weight for _, weight in styles)
        for style, weight in styles:
            draw -= weight
            if draw < 0:
                return style
        return styles[-1][0]

    def begin_slice(self, picture, parameters):
        self.picture = picture
        self.parameters = parameters

    def ctu_start(self, address, ctu_x, ctu_y):
        pass

    def end_of_slice(self, address, started, last):
        if self.slice_ctus is None:
            return self.rng.random() < 0.3
        return started >= self.slice_ctus

    def split(self, node, qt_allowed, options):
        if qt_allowed and self.rng.random() < self.quad.get(node["w"], 0.0):
            return "quad"
        if options and self.rng.random() < self.multi:
            return self.rng.choice(options)
        return None

    def skip(self, cu):
        return self.rng.random() < self.skip_probability

    def merge_idx(self, cu):
        return self.rng.choice((0, 0, 0, 1, 2, 3, 4))

    def intra(self, cu):
        return self.rng.random() < self.intra_probability

    def intra_mode(self, cu):
        mpm = int(self.rng.random() < 0.6)
        return mpm, self.rng.randrange(2), self.rng.randrange(32), self.rng.choice((0, 0, 1, 2, 3, 4))

    def chroma_cbf(self, cu):
        return int(self.rng.random() < self.cbf_chroma), int(self.rng.random() < self.cbf_chroma)

    def mvd(self, cu):
        def component():
            draw = self.rng.random()
            if draw < 0.3:
                return 0
            if draw < 1.0 - self.mvd_large:
                return self.rng.randint(-40, 40)
            return self.rng.choice((MAX_MAGNITUDE, -MAX_MAGNITUDE, self.rng.randint(-MAX_MAGNITUDE, MAX_MAGNITUDE)))
        return component(), component()

    def inter_cbf(self, cu, chroma):
        return (int(self.rng.random() < self.cbf_root), int(self.rng.random() < self.cbf_chroma),
                int(self.rng.random() < self.cbf_chroma))

    def cbf_y(self, cu, x, y, tw, th):
        return self.rng.random() < self.cbf_luma

    def residual(self, component, cu, x, y, tw, th):
        styles = self.chroma_styles if component and self.chroma_styles else self.styles
        values = random_coefficients(self.rng, tw, th, self._style(styles))
        srgx, srgy = region_of(values, tw, th)
        if self.rng.random() < self.loose_region:
            srgx = self.rng.randint(srgx, tw // 4 - 1)
            srgy = self.rng.randint(srgy, th // 4 - 1)
        return srgx, srgy, values


# Self-check

def random_slice_setup(rng):
    draw = rng.random()
    if draw < 0.1:
        picture = Picture(7680, rng.choice((8, 64, 72)))
    elif draw < 0.4:
        picture = Picture(8 * rng.randint(1, 12), 8 * rng.randint(1, 12))
    else:
        picture = Picture(8 * rng.randint(4, 40), 8 * rng.randint(4, 24))
    address = rng.randrange(picture.ctus)
    parameters = SliceParameters(address % picture.columns, address // picture.columns, rng.random() < 0.7)
    settings = {
        "skip_probability": rng.choice((0.1, 0.4, 0.9)),
        "intra_probability": rng.choice((0.1, 0.5)),
        "multi": rng.choice((0.2, 0.5, 0.8)),
        "quad": {64: rng.random(), 32: rng.random(), 16: rng.random()},
    }
    if picture.width == 7680:
        settings["skip_probability"] = 0.97
        settings["quad"] = {64: 0.05, 32: 0.3, 16: 0.3}
    slice_ctus = rng.choice((1, 2, 3, None, picture.ctus))
    policy = RandomPolicy(rng, slice_ctus=slice_ctus, **settings)
    return picture, parameters, policy


def compare_results(encoded, decoded, encoded_words):
    problems = []
    if decoded.status != encoded.status:
        problems.append("status %s, encoded %s" % (STATUS_NAMES[decoded.status], STATUS_NAMES[encoded.status]))
    for index, (left, right) in enumerate(zip(encoded.elements, decoded.elements)):
        if left[:2] != right[:2]:
            problems.append("element %d: encoded %s = 0x%x, decoded %s = 0x%x" % (index, left[0], left[1], right[0], right[1]))
            break
    if len(encoded.elements) != len(decoded.elements):
        problems.append("%d elements encoded, %d decoded" % (len(encoded.elements), len(decoded.elements)))
    if encoded.se != decoded.se:
        problems.append("se_ words differ")
    if encoded.cg != decoded.cg:
        problems.append("cg_ words differ")
    if encoded.ideal != decoded.ideal or encoded.bins != decoded.bins:
        problems.append("bin counts differ")
    if not problems and encoded.status == END_OK and decoded.bits != encoded.bits:
        problems.append("decoder read %d bits, encoder wrote %d" % (decoded.bits, encoded.bits))
    if not problems and len(encoded_words) * WORD_BITS < decoded.bits:
        problems.append("decoder read past the slice")
    return problems


def check_truncated(encoded, words, picture, parameters, lanes, rng):
    """Cuts a slice short and checks that decoding ends TRUNCATED with the syntax intact before the cut."""
    if len(words) < 2:
        return []
    kept = rng.randrange(1, len(words))
    decoded = decode_slice(picture, parameters, words[:kept], lanes)
    if decoded.status != END_TRUNCATED:
        return ["slice cut to %d of %d words ended %s" % (kept, len(words), STATUS_NAMES[decoded.status])]
    last_operation = decoded.operations
    for left, right in zip(encoded.elements, decoded.elements):
        if right[2] >= last_operation:
            break
        if left[:2] != right[:2]:
            return ["cut slice: %s decoded as %d before the cut, encoded %d" % (left[0], right[1], left[1])]
    return []


def self_test(slices, seed, corrupt_bin):
    rng = random.Random(seed)
    failures = 0
    totals = {"bins": 0, "elements": 0, "truncated": 0, "past": 0}
    for index in range(slices):
        picture, parameters, policy = random_slice_setup(rng)
        lanes = rng.randint(2, 8)
        corrupt = corrupt_bin if index == 0 else None
        words, encoded = encode_slice(picture, parameters, policy, lanes, corrupt)
        decoded = decode_slice(picture, parameters, words, lanes)
        problems = compare_results(encoded, decoded, words)
        if not problems:
            problems = check_truncated(encoded, words, picture, parameters, lanes, rng)
            totals["truncated"] += len(words) > 1
        if problems:
            failures += 1
            print("FAIL slice %d (picture %dx%d, start %d,%d, %s, lanes %d): %s" % (
                index, picture.width, picture.height, parameters.ctu_x, parameters.ctu_y,
                "inter" if parameters.inter else "intra", lanes, "; ".join(problems)))
        totals["bins"] += encoded.bins
        totals["elements"] += len(encoded.elements)
        totals["past"] += encoded.status == END_PAST_PICTURE
    print("self-test: %d slices, %d bins, %d syntax elements, %d past the picture, %d cut short, %d failed" % (
        slices, totals["bins"], totals["elements"], totals["past"], totals["truncated"], failures))
    return failures == 0


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(prefix):
    configuration = read_hex(prefix + ".cfg.hex")
    count = configuration[0]
    picture = Picture(configuration[1] & 0x1FFF, (configuration[1] >> 16) & 0x1FFF)
    slices = []
    for index in range(count):
        register, words, se_words, cg_words, bins = configuration[2 + 5 * index: 7 + 5 * index]
        slices.append({"parameters": SliceParameters(register & 0x7F, (register >> 8) & 0x7F, bool(register >> 16 & 1)),
                       "words": words, "se": se_words, "cg": cg_words, "bins": bins})
    ideal = configuration[2 + 5 * count]
    stream = [(value >> 128, value & ((1 << 128) - 1)) for value in read_hex(prefix + ".bs.hex")]
    return picture, slices, ideal, stream, read_hex(prefix + ".se.hex"), read_hex(prefix + ".cg.hex")


def check_case(prefix, lanes):
    picture, slices, ideal, stream, se_expected, cg_expected = read_case(prefix)
    results = decode_stream(picture, [entry["parameters"] for entry in slices], stream, lanes)
    problems = []
    se = [word for result in results for word in result.se]
    cg = [word for result in results for word in result.cg]
    if se != se_expected:
        problems.append("se_ words differ")
    if not sum(entry["cg"] for entry in slices):
        cg_expected = []
    if cg != cg_expected:
        problems.append("cg_ words differ")
    for index, (entry, result) in enumerate(zip(slices, results)):
        if (entry["words"], entry["se"], entry["cg"], entry["bins"]) != (result.words, len(result.se), len(result.cg), result.bins):
            problems.append("slice %d counts differ" % index)
        print("slice %d: %-12s ctus %4d bins %6d ideal %6d words %4d se %5d cg %5d" % (
            index, STATUS_NAMES[result.status], result.ctus, result.bins, result.ideal,
            result.words, len(result.se), len(result.cg)))
    total_ideal = sum(result.ideal for result in results)
    if total_ideal != ideal:
        problems.append("ideal cycles %d, file says %d" % (total_ideal, ideal))
    for problem in problems:
        print("FAIL %s: %s" % (prefix, problem))
    if not problems:
        print("PASS %s: ideal cycles %d" % (prefix, total_ideal))
    return not problems


def main():
    parser = argparse.ArgumentParser(description="edec reference model")
    parser.add_argument("--selftest", action="store_true", help="encode random syntax, decode it and compare")
    parser.add_argument("--slices", type=int, default=120, help="slices in the self-test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt-bin", type=int, default=None, metavar="N",
                        help="flip bin N of the first self-test slice in the encoder")
    parser.add_argument("--check", nargs="+", metavar="PREFIX", default=[],
                        help="decode case files (tests/cases/NAME) and compare with their expected words")
    parser.add_argument("--bypass-lanes", type=int, default=None, help="default: BYPASS_LANES of the package")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.check:
        parser.error("nothing to do")
    use_package_costs()
    lanes = arguments.bypass_lanes or package_parameter("BYPASS_LANES")

    passed = True
    if arguments.selftest:
        passed = self_test(arguments.slices, arguments.seed, arguments.corrupt_bin) and passed
    for prefix in arguments.check:
        passed = check_case(prefix, lanes) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
