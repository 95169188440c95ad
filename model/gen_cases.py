#!/usr/bin/env python3
# Writes the test cases in tests/cases. The case files are generated, so change this script and rerun it.

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec_model  # noqa: E402
from edec_model import (  # noqa: E402
    BIN_CONTEXT, END_OK, END_TRUNCATED, MAX_MAGNITUDE, STATUS_NAMES, WORD_BITS,
    Picture, RandomPolicy, SliceParameters, decode_slice, decode_stream, encode_slice, reverse_diagonal,
    package_parameter, random_coefficients, region_of, use_package_costs,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# Remainders at both ends of every EG0 prefix length, and EG1 values likewise
EG0_EDGES = sorted({r for n in range(15) for r in (2 ** n - 1, 2 ** (n + 1) - 2) if r <= MAX_MAGNITUDE - 3})
EG1_EDGES = sorted({v for n in range(14) for v in (2 ** (n + 1) - 2, 2 ** (n + 2) - 3) if v <= MAX_MAGNITUDE - 2})


def empty_block(tw, th):
    return [[0] * tw for _ in range(th)]


# Policies

class ActivityPolicy(RandomPolicy):
    """Realistic mix: each CTU is flat, moderate or detailed, and a detailed CTU holds a dense 32x32 CU."""

    PROFILES = {
        "flat": {"quad": {64: 0.15, 32: 0.3, 16: 0.2}, "multi": 0.15, "skip_probability": 0.92,
                 "intra_probability": 0.03, "cbf_root": 0.3, "cbf_luma": 0.35, "cbf_chroma": 0.15},
        "moderate": {"quad": {64: 0.9, 32: 0.55, 16: 0.35}, "multi": 0.4, "skip_probability": 0.45,
                     "intra_probability": 0.1, "cbf_root": 0.55, "cbf_luma": 0.5, "cbf_chroma": 0.3},
    }

    def __init__(self, rng, slice_ctus, weights, flat_intra_luma=0.2):
        super().__init__(rng, slice_ctus=slice_ctus)
        self.weights = weights
        self.flat_intra_luma = flat_intra_luma
        self.styles = (("sparse", 0.75), ("one", 0.25))
        self.chroma_styles = (("one", 0.85), ("sparse", 0.15))
        self.mvd_large = 0.01
        self.loose_region = 0.0
        self.dense_block = None
        self.activity = "flat"

    def ctu_start(self, address, ctu_x, ctu_y):
        self.activity = self._style(self.weights)
        self.dense_block = None
        if self.activity == "detailed":
            picture = self.picture
            choices = [(64 * ctu_x + dx, 64 * ctu_y + dy) for dx in (0, 32) for dy in (0, 32)
                       if 64 * ctu_x + dx + 32 <= picture.width and 64 * ctu_y + dy + 32 <= picture.height]
            if choices:
                self.dense_block = self.rng.choice(choices)
            for name, value in self.PROFILES["moderate"].items():
                setattr(self, name, value)
        else:
            for name, value in self.PROFILES[self.activity].items():
                setattr(self, name, value)

    def _dense(self, cu):
        return self.dense_block is not None and (cu["x"], cu["y"], cu["w"], cu["h"]) == self.dense_block + (32, 32)

    def split(self, node, qt_allowed, options):
        if self.dense_block is not None:
            if node["w"] == 64:
                return "quad"
            if (node["x"], node["y"]) == self.dense_block and node["w"] == 32:
                return None
        return super().split(node, qt_allowed, options)

    def skip(self, cu):
        return not self._dense(cu) and super().skip(cu)

    def inter_cbf(self, cu, chroma):
        if self._dense(cu):
            return 1, int(self.rng.random() < 0.5), int(self.rng.random() < 0.5)
        return super().inter_cbf(cu, chroma)

    def cbf_y(self, cu, x, y, tw, th):
        if self._dense(cu):
            return True
        if not cu["inter"] and self.activity == "flat":
            return self.rng.random() < self.flat_intra_luma
        return super().cbf_y(cu, x, y, tw, th)

    def residual(self, component, cu, x, y, tw, th):
        if self._dense(cu):
            values = random_coefficients(self.rng, tw, th, "dense" if component == 0 else "sparse")
            return region_of(values, tw, th) + (values,)
        return super().residual(component, cu, x, y, tw, th)


class LevelsPolicy(RandomPolicy):
    """Magnitudes of 32767 of both signs at every group position, EG0 and EG1 prefix edges, extreme MVDs."""

    def __init__(self, rng, slice_ctus):
        super().__init__(rng, slice_ctus=slice_ctus)
        self.mvd_values = [sign * (2 + v) for v in EG1_EDGES for sign in (1, -1)]
        self.mvd_values += [MAX_MAGNITUDE, -MAX_MAGNITUDE, 1, -1, 0, 2, -2, 3, -3]

    def split(self, node, qt_allowed, options):
        x = node["x"] % 64
        y = node["y"] % 64
        w = node["w"]
        h = node["h"]
        if w == 64 or (w == 32 and (x, y) == (0, 0)):
            return "quad"
        if node["inter"]:
            return "quad" if qt_allowed and (x, y) not in ((0, 0), (16, 16)) else None
        if w == 16 and (x, y) in ((16, 0), (0, 16)):
            return "quad"
        # The 8x8 block at (0, 16) becomes four 4x4 CUs by two binary splits
        if (x, y) == (0, 16) and w == 8 and h == 8:
            return (0, 1)
        if (x, y) in ((0, 16), (4, 16)) and w == 4 and h == 8:
            return (0, 0)
        return None

    def skip(self, cu):
        return False

    def intra(self, cu):
        return False

    def mvd(self, cu):
        x = self.mvd_values.pop() if self.mvd_values else 0
        y = self.mvd_values.pop() if self.mvd_values else 7
        return x, y

    def _at(self, cu):
        return cu["x"] % 64, cu["y"] % 64, cu["w"]

    def inter_cbf(self, cu, chroma):
        place = self._at(cu)
        return int(place in ((0, 0, 16), (16, 16, 16))), int(place == (16, 16, 16)), 0

    def chroma_cbf(self, cu):
        return int(self._at(cu) == (0, 0, 16)), int(self._at(cu) == (0, 0, 16))

    def cbf_y(self, cu, x, y, tw, th):
        place = self._at(cu)
        if cu["inter"]:
            return place == (0, 0, 16)
        return place in ((0, 0, 16), (16, 0, 8)) or cu["w"] == 4

    def _filler(self):
        if self.rng.random() < 0.7:
            return self.rng.choice((1, 2, 3))
        return 3 + self.rng.choice(EG0_EDGES)

    def residual(self, component, cu, x, y, tw, th):
        values = empty_block(tw, th)
        groups = [(gx, gy) for gy in range(th // 4) for gx in range(tw // 4)]
        every = cu["w"] <= 8 or component == 2 or (cu["inter"] and component == 1)
        for index, (gx, gy) in enumerate(groups):
            for position in range(16):
                if every:
                    magnitude = MAX_MAGNITUDE
                    sign = (-1) ** (position + index)
                elif position == index % 16:
                    magnitude, sign = MAX_MAGNITUDE, 1
                elif position == (index + 8) % 16:
                    magnitude, sign = MAX_MAGNITUDE, -1
                else:
                    magnitude, sign = self._filler(), self.rng.choice((1, -1))
                values[4 * gy + position // 4][4 * gx + position % 4] = sign * magnitude
        return tw // 4 - 1, th // 4 - 1, values


class SkipChromaPolicy(RandomPolicy):
    """Skipped CUs of every size, and CUs whose only residual is one chroma coefficient."""

    def __init__(self, rng, slice_ctus):
        super().__init__(rng, slice_ctus=slice_ctus, quad={64: 0.85, 32: 0.6, 16: 0.5}, multi=0.55,
                         skip_probability=0.55, intra_probability=0.25, cbf_root=0.85, cbf_chroma=0.6,
                         cbf_luma=0.12, loose_region=0.0)
        self.styles = (("one", 1.0),)
        self.chroma_styles = (("one", 1.0),)
        self.mvd_large = 0.0


class DensePolicy(RandomPolicy):
    """A dense 32x32 inter CU, then dense 4x4 and 8x8 intra CUs."""

    def __init__(self, rng, slice_ctus):
        super().__init__(rng, slice_ctus=slice_ctus, loose_region=0.0)
        self.mvd_large = 0.0

    @staticmethod
    def _area(x, y):
        if x < 16 and y < 16:
            return "four"
        if 16 <= x < 32 and 16 <= y < 32:
            return "eight"
        return None

    def _dense_small(self, cu):
        return not cu["inter"] and cu["w"] < 16 and self._area(cu["x"] % 64, cu["y"] % 64) is not None

    def split(self, node, qt_allowed, options):
        x = node["x"] % 64
        y = node["y"] % 64
        w = node["w"]
        h = node["h"]
        if w == 64:
            return "quad"
        if node["inter"]:
            return None
        if w == 32 and (x, y) == (0, 0):
            return "quad"
        if w == 16 and (x, y) in ((0, 0), (16, 16)):
            return "quad"
        # 8x8 blocks of the top-left 16x16 become 4x4 CUs by two binary splits
        if self._area(x, y) == "four" and (w, h) == (8, 8):
            return (0, 1)
        if self._area(x, y) == "four" and (w, h) == (4, 8):
            return (0, 0)
        return None

    def skip(self, cu):
        return False

    def intra(self, cu):
        return False

    def inter_cbf(self, cu, chroma):
        first = (cu["x"] % 64, cu["y"] % 64) == (0, 0)
        return int(first), int(first), 0

    def chroma_cbf(self, cu):
        return int(self._dense_small(cu) and self.rng.random() < 0.5), 0

    def cbf_y(self, cu, x, y, tw, th):
        return cu["inter"] or self._dense_small(cu)

    def residual(self, component, cu, x, y, tw, th):
        values = random_coefficients(self.rng, tw, th, "dense")
        for row in range(th):
            for column in range(tw):
                if not values[row][column] and (column < 4 and row < 4 or tw * th <= 64):
                    values[row][column] = self.rng.choice((1, -1))
        return tw // 4 - 1, th // 4 - 1, values


class WidePolicy(ActivityPolicy):
    """Mostly 64x64 skipped CUs, with active CTUs spread over the row and at its right end."""

    def ctu_start(self, address, ctu_x, ctu_y):
        super().ctu_start(address, ctu_x, ctu_y)
        active = ctu_x == self.picture.columns - 1 or self.rng.random() < 0.015
        self.dense_block = None
        profile = self.PROFILES["moderate" if active else "flat"]
        for name, value in profile.items():
            setattr(self, name, value)
        if active:
            self.cbf_root = 0.3
        else:
            self.quad = {64: 0.02, 32: 0.2, 16: 0.2}
            self.multi = 0.05
            self.skip_probability = 0.97


class TemplatePolicy(RandomPolicy):
    """Regions of several groups whose edge classes reach the template of the group decoded next.

    Every group has at most as many bypass bins as there are lanes, so its remainders and signs take one
    operation, and the next group starts as soon as the flags of this one end.
    """

    SHAPES = {32: ((7, 0), (0, 7), (1, 1), (3, 0), (0, 3), (2, 2), (7, 7), (3, 1), (1, 3)),
              16: ((3, 0), (0, 3), (1, 1), (3, 3), (2, 1))}
    # Positions of a group that the group to its left or above reads, those of its first positions first
    EDGE = ((0, 3), (1, 3), (0, 2), (3, 0), (3, 1), (2, 0),
            (0, 0), (1, 0), (0, 1), (1, 1), (1, 2), (2, 1))

    def __init__(self, rng, slice_ctus, lanes):
        super().__init__(rng, slice_ctus=slice_ctus)
        self.lanes = lanes
        self.mvd_large = 0.0
        self.regions = []

    def split(self, node, qt_allowed, options):
        if node["w"] == 64:
            return "quad" if self.rng.random() < 0.5 else None
        if node["w"] == 32 and qt_allowed:
            return "quad" if self.rng.random() < 0.3 else None
        return None

    def skip(self, cu):
        return False

    def intra(self, cu):
        return False

    def inter_cbf(self, cu, chroma):
        return 1, 0, 0

    def chroma_cbf(self, cu):
        return 0, 0

    def cbf_y(self, cu, x, y, tw, th):
        return True

    def _group(self, values, gx, gy):
        if self.rng.random() < 0.2:
            return
        count = 1 if self.lanes < 2 or self.rng.random() < 0.5 else 2
        weights = [3 if index < 6 else 1 for index in range(len(self.EDGE))]
        places = set()
        while len(places) < count:
            places.add(self.rng.choices(self.EDGE, weights)[0])
        for px, py in places:
            # A magnitude of 3 has a one-bin remainder of 0, and only a lone coefficient leaves room for it
            magnitude = self.rng.choice((1, 2, 3) if count == 1 and self.lanes >= 2 else (1, 2))
            values[4 * gy + py][4 * gx + px] = magnitude * self.rng.choice((1, -1))

    def residual(self, component, cu, x, y, tw, th):
        srgx, srgy = self.rng.choice(self.SHAPES[min(tw, th)])
        values = empty_block(tw, th)
        for gy in range(srgy + 1):
            for gx in range(srgx + 1):
                self._group(values, gx, gy)
        self.regions.append((srgx, srgy, values))
        return srgx, srgy, values


class TakeBackPolicy(RandomPolicy):
    """Short CUs in 8x8 blocks whose luma sets take turns, so that a set with written quads is evicted soon
    after its last update, requested again, and later evicted and loaded from the banks again.

    The blocks come in a round of six: a 4x8 CU and two 4x4 CUs with luma residuals, an 8x8 CU, the same
    CUs without residuals, an 8x8 CU, two 4x8 CUs and an 8x8 CU. The 8x8 CU after the residuals leaves the
    banks time to clean the 4x4 set, so it is evicted clean and the 4x4 CUs of the third block load it from
    the banks, which must hold every quad that was written. The two 4x8 CUs evict it again, and the next
    round loads it from the banks. A 4x8 CU can also be 8x4.
    """

    KINDS = ("residual", "single", "take_back", "single", "halves", "single")

    def __init__(self, rng, slice_ctus):
        super().__init__(rng, slice_ctus=slice_ctus, skip_probability=0.0, intra_probability=0.0)
        self.blocks = 0
        self.kinds = {}

    def split(self, node, qt_allowed, options):
        w = node["w"]
        h = node["h"]
        if w >= 16:
            return "quad"
        if w == 8 and h == 8:
            kind = self.KINDS[self.blocks % len(self.KINDS)]
            self.blocks += 1
            self.kinds[(node["x"], node["y"])] = kind
            return None if kind == "single" else self.rng.choice(options)
        # The second half of a residual or take-back block splits into two 4x4 CUs
        if not options:
            return None
        kind = self.kinds[(node["x"] & ~7, node["y"] & ~7)]
        second = node["x"] & 4 or node["y"] & 4
        return options[0] if kind in ("residual", "take_back") and second else None

    def _residual_cu(self, cu):
        return self.kinds[(cu["x"] & ~7, cu["y"] & ~7)] == "residual" and cu["w"] * cu["h"] == 16

    def intra_mode(self, cu):
        return 1, self.rng.randrange(2), 0, 0

    def chroma_cbf(self, cu):
        return 0, 0

    def mvd(self, cu):
        return 0, 0

    def inter_cbf(self, cu, chroma):
        return int(self._residual_cu(cu)), 0, 0

    def cbf_y(self, cu, x, y, tw, th):
        return self._residual_cu(cu)

    def residual(self, component, cu, x, y, tw, th):
        values = empty_block(tw, th)
        for _ in range(self.rng.randint(1, 3)):
            values[self.rng.randrange(th)][self.rng.randrange(tw)] = self.rng.choice((1, 2, 3, -1, -2, -3))
        return region_of(values, tw, th) + (values,)


class LateTakeBackPolicy(RandomPolicy):
    """One 64x64 CTU of a 64x40 inter picture, laid out so that the 8x8 set is evicted with written quads that
    the banks have had no time to clean, and is named again before the buffer drains.

    The top-left 32x32 quadrant holds 8x8 CUs with residuals, which write all four quads of set 8. The top-right
    quadrant is split into 32x8 and 32x4 parts, all skipped but the last 32x4 CU (set 9) and the 32x16 CU below
    it (set 11). Each of these is followed by a node with one split flag only, so set 9's load leaves two cycles
    to clean set 8, set 11's load evicts it with two written quads, and the first 8x8 CU of the bottom edge, six
    cycles later, takes it back from the buffer. With read_back, that CU has a residual and reads the models
    taken back. Without it, the 4x4 and 4x8 CUs after it evict set 8 again before any bin updates it, and a later
    8x8 CU loads it from the banks, which must have the written quads that came back with it.
    """

    def __init__(self, rng, read_back):
        super().__init__(rng, slice_ctus=1, skip_probability=0.0, intra_probability=0.0)
        self.read_back = read_back

    def split(self, node, qt_allowed, options):
        x, y, w, h = node["x"], node["y"], node["w"], node["h"]
        if x < 32 and y < 32:
            return "quad" if w > 8 else None
        if y < 32:
            # top-right quadrant: 32x16 over 32x16, the upper half as 32x8, 32x4 and 32x4
            if (w, h) == (32, 32) or (w, h) == (32, 16) and y == 0 or (w, h) == (32, 8) and y == 8:
                return (0, 0)
            return None
        # bottom edge: 8x8 nodes, every other one split into 4x8 or 4x4 CUs
        if (w, h) == (8, 8) and x % 16 == 8:
            return (0, 1)
        if (w, h) == (4, 8) and x % 32 == 12:
            return (0, 0)
        return None

    def skip(self, cu):
        return cu["y"] < 16 and cu["x"] >= 32 and not (cu["y"] == 12 and cu["h"] == 4)

    def mvd(self, cu):
        return 0, 0

    def _residual_cu(self, cu):
        return cu["x"] < 32 and cu["y"] < 32 or cu["y"] == 32 and (cu["x"] >= 8 or self.read_back)

    def inter_cbf(self, cu, chroma):
        return int(self._residual_cu(cu)), 0, 0

    def cbf_y(self, cu, x, y, tw, th):
        return self._residual_cu(cu)

    def residual(self, component, cu, x, y, tw, th):
        # A level of 3 in the first group writes the gt2 quad, and one coefficient in another group the
        # significance quad of the other groups. Along the bottom edge the first group is full of large levels,
        # so that its many gt2 bins read the quad that was taken back.
        values = empty_block(tw, th)
        values[self.rng.randrange(4)][self.rng.randrange(4)] = self.rng.choice((3, -3, 4, -5))
        if y >= 32:
            for row in range(4):
                for column in range(4):
                    values[row][column] = self.rng.choice((3, -3, 4, 5, -6, 7))
        if tw > 4 or th > 4:
            values[th - 1 - self.rng.randrange(2)][tw - 1 - self.rng.randrange(2)] = self.rng.choice((1, -1, 2))
        return region_of(values, tw, th) + (values,)


def stale_window_flags(srgx, srgy, values):
    """Flags of a region whose context changes if the group decoded just before is read as class 0."""
    width = 4 * (srgx + 1)
    height = 4 * (srgy + 1)
    classes = [[0] * (width + 2) for _ in range(height + 2)]
    for ty in range(height):
        for tx in range(width):
            classes[ty][tx] = min(abs(values[ty][tx]), 3)

    def contexts(template, flags):
        return (min(sum(template), 3), min(sum(c >= 2 for c in template), 3),
                min(sum(c == 3 for c in template), 3))[:flags]

    groups = reverse_diagonal(srgx + 1, srgy + 1)
    changed = 0
    for before, (gx, gy) in zip(groups, groups[1:]):
        for px, py in reverse_diagonal(4, 4):
            tx = 4 * gx + px
            ty = 4 * gy + py
            members = ((tx + 1, ty), (tx + 2, ty), (tx, ty + 1), (tx, ty + 2), (tx + 1, ty + 1))
            final = [classes[my][mx] for mx, my in members]
            stale = [0 if (mx // 4, my // 4) == before else classes[my][mx] for mx, my in members]
            flags = 1 + min(classes[ty][tx], 2)
            changed += contexts(final, flags) != contexts(stale, flags)
    return changed


# Case assembly

class Case:

    def __init__(self, name, picture, lanes):
        self.name = name
        self.picture = picture
        self.lanes = lanes
        self.slices = []
        self.stream = []
        self.encoded = []

    def add(self, parameters, policy, cut_words=None, extra_words=0, rng=None):
        words, encoded = encode_slice(self.picture, parameters, policy, self.lanes)
        if cut_words is not None:
            words = words[:cut_words]
            encoded = None
        for _ in range(extra_words):
            words.append(rng.getrandbits(WORD_BITS))
        self.add_words(parameters, words, encoded)
        return words

    def add_words(self, parameters, words, encoded=None):
        self.slices.append(parameters)
        self.encoded.append(encoded)
        self.stream += [(int(index == len(words) - 1), word) for index, word in enumerate(words)]

    def finish(self):
        results = decode_stream(self.picture, self.slices, self.stream, self.lanes)
        for index, (encoded, result) in enumerate(zip(self.encoded, results)):
            if encoded is None:
                continue
            if (encoded.se, encoded.cg, encoded.status) != (result.se, result.cg, result.status):
                sys.exit("%s: slice %d decodes differently from its syntax" % (self.name, index))
        # Only the ideal count may depend on the lane count
        outcome = [(result.status, result.se, result.cg, result.words, result.bins) for result in results]
        for lanes in range(2, 9):
            if lanes != self.lanes:
                others = decode_stream(self.picture, self.slices, self.stream, lanes)
                if [(result.status, result.se, result.cg, result.words, result.bins) for result in others] != outcome:
                    sys.exit("%s: outputs change with %d bypass lanes" % (self.name, lanes))
        self.results = results
        return results


def padding(words, bits):
    return WORD_BITS * len(words) - bits


def truncation_is_clean(picture, parameters, words):
    # The cut must land on a context-coded bin. Then the outcome depends neither on how
    # bypass runs are grouped into operations nor on the words sent after an end_of_slice_flag.
    outcomes = set()
    for lanes in range(2, 9):
        result = decode_slice(picture, parameters, words, lanes)
        outcomes.add((result.status, result.last_kind, tuple(result.se), tuple(result.cg)))
    status, last_kind = next(iter(outcomes))[:2]
    return len(outcomes) == 1 and status == END_TRUNCATED and last_kind == BIN_CONTEXT


def build_workload(lanes, rng):
    # One slice only, because the ideal count has no term for the turnaround between slices
    picture = Picture(512, 256)
    case = Case("workload", picture, lanes)
    weights = (("flat", 0.45), ("moderate", 0.4), ("detailed", 0.15))
    policy = ActivityPolicy(rng, picture.ctus, weights)
    policy.PROFILES = {name: dict(profile, intra_probability=0.25) for name, profile in policy.PROFILES.items()}
    case.add(SliceParameters(0, 0, True), policy)
    return case


def build_levels(lanes, rng):
    case = Case("levels", Picture(128, 64), lanes)
    case.add(SliceParameters(0, 0, False), LevelsPolicy(rng, 1))
    case.add(SliceParameters(1, 0, True), LevelsPolicy(rng, 1))
    return case


def build_skip_chroma(lanes, rng):
    case = Case("skip_chroma", Picture(128, 128), lanes)
    case.add(SliceParameters(0, 0, True), SkipChromaPolicy(rng, 2))
    case.add(SliceParameters(0, 1, False), SkipChromaPolicy(rng, 2))
    return case


def build_dense(lanes, rng):
    case = Case("dense", Picture(128, 64), lanes)
    case.add(SliceParameters(0, 0, True), DensePolicy(rng, 1))
    case.add(SliceParameters(1, 0, False), DensePolicy(rng, 1))
    return case


def build_wide(lanes, rng):
    case = Case("wide", Picture(7680, 128), lanes)
    weights = (("flat", 1.0),)
    case.add(SliceParameters(0, 0, True), WidePolicy(rng, 240, weights))
    return case


def build_truncated(lanes, rng):
    picture = Picture(256, 128)
    case = Case("truncated", picture, lanes)
    weights = (("moderate", 1.0),)
    for _ in range(200):
        parameters = SliceParameters(0, 0, True)
        seed = rng.getrandbits(32)
        words = encode_slice(picture, parameters, ActivityPolicy(random.Random(seed), 4, weights), lanes)[0]
        if len(words) < 6:
            continue
        cut = len(words) // 2
        if truncation_is_clean(picture, parameters, words[:cut]):
            case.add(parameters, ActivityPolicy(random.Random(seed), 4, weights), cut_words=cut)
            break
    else:
        sys.exit("truncated: no lane-independent cut found")
    case.add(SliceParameters(1, 0, False), ActivityPolicy(rng, 2, weights))
    for _ in range(200):
        parameters = SliceParameters(2, 1, False)
        seed = rng.getrandbits(32)
        words = encode_slice(picture, parameters, ActivityPolicy(random.Random(seed), 2, weights), lanes)[0]
        if len(words) >= 3 and truncation_is_clean(picture, parameters, words[:1]):
            case.add(parameters, ActivityPolicy(random.Random(seed), 2, weights), cut_words=1)
            break
    else:
        sys.exit("truncated: no lane-independent one-word cut found")
    case.add(SliceParameters(3, 0, True), ActivityPolicy(rng, 1, weights))
    return case


def build_past_picture(lanes, rng):
    picture = Picture(192, 128)
    case = Case("past_picture", picture, lanes)
    weights = (("flat", 0.5), ("moderate", 0.5))
    case.add(SliceParameters(1, 1, True), ActivityPolicy(rng, 99, weights))
    case.add(SliceParameters(0, 0, True), ActivityPolicy(rng, 2, weights))
    case.add(SliceParameters(2, 1, False), ActivityPolicy(rng, 99, weights))
    case.add(SliceParameters(2, 1, True), ActivityPolicy(rng, 1, weights))
    return case


def build_slice_ends(lanes, rng):
    picture = Picture(256, 64)
    case = Case("slice_ends", picture, lanes)
    targets = [0, 1, 4, 8 + lanes - 1, 8 + lanes, 8 + lanes + 1, 31, 32, 33, 64, 126, 127]
    weights = (("flat", 0.85), ("moderate", 0.15))
    for index, target in enumerate(targets):
        parameters = SliceParameters(index % picture.columns, 0, index % 3 != 0)
        for _ in range(5000):
            seed = rng.getrandbits(32)
            words, encoded = encode_slice(picture, parameters, ActivityPolicy(random.Random(seed), 1, weights), lanes)
            if padding(words, encoded.bits) == target:
                case.add(parameters, ActivityPolicy(random.Random(seed), 1, weights))
                break
        else:
            sys.exit("slice_ends: no slice with %d padding bits" % target)
    case.add(SliceParameters(1, 0, True), ActivityPolicy(rng, 2, weights), extra_words=2, rng=rng)
    return case


def build_edge(lanes, rng):
    picture = Picture(200, 136)
    case = Case("edge", picture, lanes)
    weights = (("flat", 0.3), ("moderate", 0.7))
    case.add(SliceParameters(0, 0, False), ActivityPolicy(rng, 3, (("flat", 0.8), ("moderate", 0.2))))
    case.add(SliceParameters(3, 0, True), ActivityPolicy(rng, 3, weights))
    case.add(SliceParameters(2, 1, True), ActivityPolicy(rng, 6, weights))
    case.add(SliceParameters(3, 1, False), ActivityPolicy(rng, 5, (("flat", 0.7), ("moderate", 0.3))))
    return case


def build_narrow(lanes, rng):
    picture = Picture(48, 200)
    case = Case("narrow", picture, lanes)
    weights = (("flat", 0.3), ("moderate", 0.7))
    case.add(SliceParameters(0, 0, True), ActivityPolicy(rng, 4, weights))
    case.add(SliceParameters(0, 1, False), ActivityPolicy(rng, 3, weights))
    return case


def build_reset(lanes, rng):
    picture = Picture(256, 128)
    case = Case("reset", picture, lanes)
    weights = (("flat", 0.4), ("moderate", 0.6))
    case.add(SliceParameters(0, 0, False), ActivityPolicy(rng, 2, weights))
    case.add(SliceParameters(2, 0, True), ActivityPolicy(rng, 3, weights))
    case.add(SliceParameters(1, 1, True), ActivityPolicy(rng, 3, weights))
    case.add(SliceParameters(0, 0, False), ActivityPolicy(rng, 1, weights))
    return case


def build_early_end(lanes, rng):
    # Slices that end before their last word, each followed by one that must decode exactly. Slice 1 carries
    # a flipped bit that makes a later end_of_slice_flag decode as 1 with at least 8 words unread.
    picture = Picture(256, 128)
    case = Case("early_end", picture, lanes)
    weights = (("moderate", 1.0),)
    case.add(SliceParameters(0, 0, True), ActivityPolicy(rng, 1, weights), extra_words=1, rng=rng)
    parameters = SliceParameters(0, 1, True)
    for _ in range(2000):
        seed = rng.getrandbits(32)
        words = encode_slice(picture, parameters, ActivityPolicy(random.Random(seed), 4, weights), lanes)[0]
        if not 16 <= len(words) <= 30:
            continue
        bit = rng.randrange(2 * WORD_BITS, len(words) // 2 * WORD_BITS)
        damaged = list(words)
        damaged[bit // WORD_BITS] ^= 1 << (WORD_BITS - 1 - bit % WORD_BITS)
        result = decode_slice(picture, parameters, damaged, lanes)
        words_read = (result.bits + WORD_BITS - 1) // WORD_BITS
        if result.status == END_OK and len(words) - words_read >= 8:
            case.add_words(parameters, damaged)
            break
    else:
        sys.exit("early_end: no damaged slice that ends early")
    case.add(SliceParameters(2, 0, False), ActivityPolicy(rng, 2, weights), extra_words=160, rng=rng)
    case.add(SliceParameters(1, 0, True), ActivityPolicy(rng, 1, weights), extra_words=2, rng=rng)
    case.add(SliceParameters(0, 0, False), ActivityPolicy(rng, 2, weights), extra_words=3, rng=rng)
    case.add(SliceParameters(3, 1, True), ActivityPolicy(rng, 1, weights), extra_words=250, rng=rng)
    case.add(SliceParameters(2, 1, False), ActivityPolicy(rng, 1, weights))
    return case


def build_template(lanes, rng):
    case = Case("template", Picture(192, 64), lanes)
    regions = []
    for inter in (False, True):
        policy = TemplatePolicy(rng, 3, lanes)
        case.add(SliceParameters(0, 0, inter), policy)
        regions += policy.regions
    # The case is only worth its run if a stale window would change many contexts
    changed = sum(stale_window_flags(*region) for region in regions)
    if changed < 100:
        sys.exit("template: a stale window changes only %d contexts" % changed)
    print("template: %d regions, a stale window changes the context of %d flags" % (len(regions), changed))
    return case


def slices_of_length(case, settings, word_count, rng):
    # Each slice of one CTU, drawn until its stream is exactly word_count words long
    weights = (("flat", 0.5), ("moderate", 0.5))
    for ctu_x, ctu_y, inter in settings:
        parameters = SliceParameters(ctu_x, ctu_y, inter)
        for _ in range(5000):
            seed = rng.getrandbits(32)
            words = encode_slice(case.picture, parameters, ActivityPolicy(random.Random(seed), 1, weights), case.lanes)[0]
            if len(words) == word_count:
                case.add(parameters, ActivityPolicy(random.Random(seed), 1, weights))
                break
        else:
            sys.exit("%s: no %d-word slice at CTU (%d, %d)" % (case.name, word_count, ctu_x, ctu_y))


def build_one_word(lanes, rng):
    # One-word slices for core resets around a START
    case = Case("one_word", Picture(136, 32), lanes)
    slices_of_length(case, ((0, 0, True), (1, 0, False), (2, 0, True), (0, 0, False)), 1, rng)
    return case


def build_three_word(lanes, rng):
    # Pairs of three-word slices for fabric resets just after a START. The reset follows the START of the first
    # slice of a pair.
    case = Case("three_word", Picture(80, 40), lanes)
    slices_of_length(case, ((1, 0, False), (0, 0, True), (1, 0, True), (0, 0, False)), 3, rng)
    return case


# A slice on which the decoder left a bubble between two context-coded bins, typed in as found
BUBBLE_WORDS = (
    0xfd22c9f92a9d1ac8a38cf76df66726eb,
    0x33ca69a8d92a5ae7aca37719a36285be,
    0xb69036c3977af0000000000000000000,
)


def build_bubble(lanes, rng):
    case = Case("bubble", Picture(32, 40), lanes)
    case.add_words(SliceParameters(0, 0, False), list(BUBBLE_WORDS))
    return case


# A slice whose load of luma set 0 waited for the write-back of set 2, typed in as found
WRITE_BACK_WORDS = (
    0x8ef9d06d52f4a0e23846436b635d441c,
    0xe6971d448f9b3fda556c4be1992510a9,
    0x6170fa8258d1f116723c0ecc843fabc4,
    0x3835f475a209a36cd3ef731647d6a3a8,
    0x33531410a42421fdc0b76ecfdcf560af,
    0x32789c16580000000000000000000000,
)


def build_late_take_back(lanes, rng):
    case = Case("late_take_back", Picture(64, 40), lanes)
    for index in range(8):
        case.add(SliceParameters(0, 0, True), LateTakeBackPolicy(rng, index % 2 == 1))
    return case


def build_write_back(lanes, rng):
    case = Case("write_back", Picture(504, 240), lanes)
    case.add_words(SliceParameters(6, 0, False), list(WRITE_BACK_WORDS))
    return case


def build_take_back(lanes, rng):
    case = Case("take_back", Picture(128, 64), lanes)
    case.add(SliceParameters(0, 0, False), TakeBackPolicy(rng, 2))
    case.add(SliceParameters(0, 0, True), TakeBackPolicy(rng, 2))
    return case


BUILDERS = [
    ("workload", build_workload),
    ("levels", build_levels),
    ("skip_chroma", build_skip_chroma),
    ("dense", build_dense),
    ("wide", build_wide),
    ("truncated", build_truncated),
    ("past_picture", build_past_picture),
    ("slice_ends", build_slice_ends),
    ("edge", build_edge),
    ("narrow", build_narrow),
    ("reset", build_reset),
    ("early_end", build_early_end),
    ("template", build_template),
    ("one_word", build_one_word),
    ("three_word", build_three_word),
    ("bubble", build_bubble),
    ("take_back", build_take_back),
    ("write_back", build_write_back),
    ("late_take_back", build_late_take_back),
]


# Output

def write_case(case, directory):
    results = case.results
    prefix = os.path.join(directory, case.name)
    configuration = [len(case.slices), case.picture.register()]
    for parameters, result in zip(case.slices, results):
        configuration += [parameters.register(), result.words, len(result.se), len(result.cg), result.bins]
    configuration.append(sum(result.ideal for result in results))
    se = [word for result in results for word in result.se]
    cg = [word for result in results for word in result.cg]
    header = "// Generated by model/gen_cases.py from the reference model (case %s, %d bypass lanes)\n" % (
        case.name, case.lanes)
    with open(prefix + ".cfg.hex", "w") as handle:
        handle.write(header)
        handle.writelines("%08x\n" % value for value in configuration)
    with open(prefix + ".bs.hex", "w") as handle:
        handle.write(header)
        handle.writelines("%x%032x\n" % (last, word) for last, word in case.stream)
    with open(prefix + ".se.hex", "w") as handle:
        handle.write(header)
        handle.writelines("%016x\n" % word for word in se)
    with open(prefix + ".cg.hex", "w") as handle:
        handle.write(header)
        if cg:
            handle.writelines("%064x\n" % word for word in cg)
        else:
            handle.write("0\n")


def summary(case):
    results = case.results
    statuses = ",".join(STATUS_NAMES[result.status] for result in results)
    return "%-13s %dx%-5d slices %2d  bins %6d  ideal %6d  bs %4d  se %5d  cg %5d  %s" % (
        case.name, case.picture.width, case.picture.height, len(results), sum(r.bins for r in results),
        sum(r.ideal for r in results), len(case.stream), sum(len(r.se) for r in results),
        sum(len(r.cg) for r in results), statuses)


def main():
    parser = argparse.ArgumentParser(description="write the edec test cases")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--bypass-lanes", type=int, default=None, help="default: BYPASS_LANES of the package")
    for name in ("CTX_INIT_CYCLES", "FILL_CYCLES", "DRAIN_CYCLES"):
        parser.add_argument("--" + name.lower().replace("_", "-"), type=int, default=None,
                            help="default: the package's value, else %d" % getattr(edec_model, name))
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    lanes = arguments.bypass_lanes or package_parameter("BYPASS_LANES")
    use_package_costs()
    for name in ("CTX_INIT_CYCLES", "FILL_CYCLES", "DRAIN_CYCLES"):
        value = getattr(arguments, name.lower())
        if value is not None:
            setattr(edec_model, name, value)
    names = arguments.cases or [name for name, _ in BUILDERS]
    unknown = set(names) - {name for name, _ in BUILDERS}
    if unknown:
        parser.error("unknown case %s" % ", ".join(sorted(unknown)))

    os.makedirs(arguments.output, exist_ok=True)
    print("bypass lanes %d, fixed slice costs %d + %d + %d cycles" % (
        lanes, edec_model.CTX_INIT_CYCLES, edec_model.FILL_CYCLES, edec_model.DRAIN_CYCLES))
    for index, (name, builder) in enumerate(BUILDERS):
        if name not in names:
            continue
        case = builder(lanes, random.Random(arguments.seed * 100 + index))
        case.finish()
        write_case(case, arguments.output)
        print(summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
