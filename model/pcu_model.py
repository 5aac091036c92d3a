# =============================================================================
# pcu_model.py : system reference model of Bosham-PCU
# =============================================================================
"""Bosham-PCU as seen at its ports, keyed by tag since dealing is free."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_math  # noqa: E402

LANES = 8
ROWS = 256
CAMERA_WORDS = 32
LINK_CREDITS = 16

KIND_TWO_RECORDS = 0
KIND_ONE_RECORD = 1
KIND_CODEBOOK = 2
KIND_FRAME_END = 3

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Beat and record formats
# -----------------------------------------------------------------------------


def record_word(x, y, z, opacity, colour, cov_index, sh_index, tag):
    """128-bit record from FP16 fields, 8-bit colour and the two indices."""
    word = x | y << 16 | z << 32 | opacity << 48
    word |= colour[0] << 64 | colour[1] << 72 | colour[2] << 80
    word |= (cov_index & 0xFFF) << 88 | (sh_index & 0xFFF) << 100 | (tag & 0xFFFF) << 112
    return word


def record_tag(record):
    return (record >> 112) & 0xFFFF


def record_cov_index(record):
    return (record >> 88) & 0xFFF


def record_sh_index(record):
    return (record >> 100) & 0xFFF


def codebook_beat(index, select, word, filler=0):
    """rs_data of a codebook word; filler lands in the ignored bits 255:142."""
    return (word & MASK128) | (index & 0xFFF) << 128 | (select & 3) << 140 | filler << 142


def survivor_beat(beats):
    return beats[0] | beats[1] << 128


def frame_end_beat(records, survivors, frame):
    return (records & MASK32) | (survivors & MASK32) << 32 \
        | ((records - survivors) & MASK32) << 64 | (frame & MASK32) << 96


def owner(index):
    """Lane, bank and row that hold codebook entry index."""
    return index & 7, (index >> 11) & 1, (index >> 3) & 0xFF


# -----------------------------------------------------------------------------
# Codebook storage
# -----------------------------------------------------------------------------


class Codebooks:
    """The ten codebook macros of every lane, as the interleaving places them.

    A row reads as None until written, and again after a march.
    """

    def __init__(self):
        self.invalidate()

    def invalidate(self):
        def bank():
            return {"cov64": [None] * ROWS, "cov32": [None] * ROWS,
                    "sh": [[None] * ROWS for _ in range(3)]}
        self.lanes = [[bank(), bank()] for _ in range(LANES)]

    def write(self, index, select, word):
        lane, bank_number, row = owner(index)
        bank = self.lanes[lane][bank_number]
        if select == 0:
            bank["cov64"][row] = word & MASK64
            bank["cov32"][row] = (word >> 64) & MASK32
        else:
            bank["sh"][select - 1][row] = word & MASK128

    def covariance(self, index):
        lane, bank_number, row = owner(index)
        bank = self.lanes[lane][bank_number]
        low, high = bank["cov64"][row], bank["cov32"][row]
        if low is None or high is None:
            return None
        return low | high << 64

    def sh(self, index):
        lane, bank_number, row = owner(index)
        words = [self.lanes[lane][bank_number]["sh"][w][row] for w in range(3)]
        return None if None in words else words


# -----------------------------------------------------------------------------
# Link credits
# -----------------------------------------------------------------------------


class LinkCredits:
    """Credit count of the east link: 16 after reset, one beat per credit."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.count = LINK_CREDITS

    def send(self):
        if self.count == 0:
            raise ModelError("link beat without a credit")
        self.count -= 1

    def credit(self):
        if self.count == LINK_CREDITS:
            raise ModelError("credit returned for no beat")
        self.count += 1

    def beats_before_stall(self, queued):
        """Beats that leave while every credit is held back."""
        return min(self.count, queued)


# -----------------------------------------------------------------------------
# Unit
# -----------------------------------------------------------------------------


class Result:
    """Outcome of one record: kind is 'survive', 'cull' or 'free'."""

    def __init__(self, tag, kind, beat=0, reason=None, lookup=False):
        self.tag = tag
        self.kind = kind
        self.beat = beat
        self.reason = reason
        self.lookup = lookup


class PcuModel:
    """Ordered model of the record stream, the camera commits and resets.

    A record that needs an entry which is not loaded gives a 'free' result
    when allow_unloaded is set (used before a codebook is known), and is an
    error otherwise.
    """

    def __init__(self):
        self.codebooks = Codebooks()
        self.link = LinkCredits()
        self.allow_unloaded = False
        self.core_reset()

    # Resets
    def core_reset(self):
        self.camera = [0] * CAMERA_WORDS
        self.waiting = None
        self.frame_open = False
        self.frame = 0
        self.frame_records = 0
        self.frame_survivors = 0
        self.records = 0
        self.survivors = 0
        self.commits = 0
        self.link.reset()

    def march(self):
        """A march, complete or abandoned, leaves no valid codebook entry."""
        self.codebooks.invalidate()

    # Camera
    def commit(self, staged):
        """The core's copy of the staged set: applied now or at the frame end."""
        if len(staged) != CAMERA_WORDS:
            raise ModelError("a camera set has 32 words")
        self.commits += 1
        if self.frame_open:
            self.waiting = list(staged)
        else:
            self.camera = list(staged)
            self.waiting = None

    # Stream
    def beat(self, kind, data):
        """Take one stream beat. Returns (results, frame_end) for what it caused."""
        if kind == KIND_TWO_RECORDS:
            return [self.record(data & MASK128), self.record(data >> 128)], None
        if kind == KIND_ONE_RECORD:
            return [self.record(data & MASK128)], None
        if kind == KIND_CODEBOOK:
            self.codebooks.write((data >> 128) & 0xFFF, (data >> 140) & 3, data & MASK128)
            return [], None
        return [], self.frame_end()

    def record(self, record):
        self.frame_open = True
        self.frame_records += 1
        self.records += 1
        tag = record_tag(record)
        early = lane_math.cull_before_lookup(record, self.camera)
        if early is not None:
            return Result(tag, "cull", reason=early)
        cov = self.codebooks.covariance(record_cov_index(record))
        sh = self.codebooks.sh(record_sh_index(record))
        if cov is None or sh is None:
            if self.allow_unloaded:
                return Result(tag, "free", lookup=True)
            raise ModelError(f"record {tag} looks up an entry that is not loaded")
        result = lane_math.project(record, cov, sh, self.camera)
        if result["cull"] is not None:
            return Result(tag, "cull", reason=result["cull"], lookup=result["lookup"])
        self.frame_survivors += 1
        self.survivors += 1
        return Result(tag, "survive", beat=survivor_beat(result["beats"]), lookup=True)

    def frame_end(self):
        beat = frame_end_beat(self.frame_records, self.frame_survivors, self.frame)
        self.frame += 1
        self.frame_records = 0
        self.frame_survivors = 0
        self.frame_open = False
        if self.waiting is not None:
            self.camera = self.waiting
            self.waiting = None
        return beat
