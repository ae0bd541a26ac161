from dataclasses import dataclass, field
from typing import Optional

import numpy as np

from model import estimator, phase
from model.cordic import TURN, rotate
from model.estimator import UNIT_WEIGHT
from model.fft import fft512, ifft512
from model.fixed import bitrev, check_range, sat, wrap
from model.phase import pilot_symbols

__all__ = [
    "Block",
    "BlockTrace",
    "Config",
    "FdeModel",
    "OutBlock",
    "pilot_samples",
    "pilot_symbols",
    "reference_words",
]

POSITION_BIN = bitrev(np.arange(512))


@dataclass
class Config:
    W: int = 12
    P: int = 2
    alpha: int = 2
    n0: int = 0x20000
    nmin: int = 0x100
    thr: int = 0x200000
    uw: int = 0
    seed: int = 0x7FFF


@dataclass
class Block:
    i: np.ndarray
    q: np.ndarray
    pilot: bool
    gap_before: int = 0


@dataclass
class OutBlock:
    i: np.ndarray
    q: np.ndarray
    pilot: bool
    frame_start: bool
    slip: bool


@dataclass
class BlockTrace:
    index: int
    pilot: bool
    frame_start: bool
    Y: tuple
    Z: tuple
    z: tuple
    weights_used: Optional[tuple] = None
    Hls: Optional[tuple] = None
    A: Optional[tuple] = None
    W: Optional[tuple] = None
    Cs: Optional[tuple] = None
    phi_s: Optional[int] = None
    Ce: Optional[tuple] = None
    phi_e: Optional[int] = None
    measured: Optional[int] = None
    step: Optional[int] = None
    slope: int = 0
    theta: int = 0
    slip: bool = False
    interval: list = field(default_factory=list)


def pilot_samples(uw, seed, amplitude):
    ci, cq = pilot_symbols(uw, seed)
    i = np.repeat(amplitude * (1 - 2 * ci), 2)
    q = np.repeat(amplitude * (1 - 2 * cq), 2)
    return i.astype(np.int64), q.astype(np.int64)


def reference_words(pilot_i, pilot_q, W):
    p = np.asarray(pilot_i, dtype=np.float64) + 1j * np.asarray(pilot_q, dtype=np.float64)
    spectrum = 2.0 ** (W - 12) / 32 * np.fft.fft(p)
    magnitude = np.abs(spectrum)
    floor = np.sqrt(np.mean(magnitude**2)) / 8

    # scale by 2^(W+8) so that the words do not depend on W, and no word saturates
    # while the pilot amplitude is at least 1/8 of full scale
    used = magnitude >= floor
    inverse = np.zeros(512, dtype=complex)
    inverse[used] = 2.0 ** (W + 8) * np.conj(spectrum[used]) / magnitude[used] ** 2

    ri = sat(np.floor(inverse.real + 0.5).astype(np.int64), 16)
    rq = sat(np.floor(inverse.imag + 0.5).astype(np.int64), 16)
    return ri, rq


class FdeModel:
    def __init__(self, cfg, ref_i, ref_q):
        if cfg.P not in phase.SLOPE_SCALE:
            raise ValueError("pilot spacing must be 2, 3 or 4")
        if not 12 <= cfg.W <= 16:
            raise ValueError("W must be 12 to 16")
        self.cfg = cfg
        self.ref_i = check_range(ref_i, 16, "reference")[POSITION_BIN]
        self.ref_q = check_range(ref_q, 16, "reference")[POSITION_BIN]
        self.symbols = pilot_symbols(cfg.uw, cfg.seed)
        self.trace = []
        self.slip_count = 0
        self.reference_changes = {}

    def run(self, blocks, reference_changes=None):
        """reference_changes maps an index in blocks to a reference written before that block is estimated"""
        self.reference_changes = {
            index: (check_range(ref_i, 16, "reference")[POSITION_BIN], check_range(ref_q, 16, "reference")[POSITION_BIN])
            for index, (ref_i, ref_q) in (reference_changes or {}).items()
        }
        accepted = self._accept(blocks)
        if not set(self.reference_changes) <= {index for index, _, _ in accepted}:
            raise ValueError("a reference change is given for a block that is not accepted")
        self.trace = self._equalize(accepted)
        self.slip_count = 0
        for frame in self._frames(self.trace):
            self._track(frame)
        return [self._output(entry) for entry in self.trace]

    def _accept(self, blocks):
        accepted = []
        previous_accepted = False
        for index, block in enumerate(blocks):
            back_to_back = previous_accepted and block.gap_before == 0
            take = block.pilot or back_to_back
            if take:
                accepted.append((index, block, block.pilot and not back_to_back))
            previous_accepted = take
        return accepted

    def _equalize(self, accepted):
        cfg = self.cfg
        weights = None
        accumulator = None
        trace = []
        for index, block, frame_start in accepted:
            if index in self.reference_changes:
                self.ref_i, self.ref_q = self.reference_changes[index]
            xi = check_range(block.i, 12, "input") << (cfg.W - 12)
            xq = check_range(block.q, 12, "input") << (cfg.W - 12)
            yi, yq = fft512(xi, xq, cfg.W)

            if weights is None:
                wi = np.full(512, UNIT_WEIGHT, dtype=np.int64)
                wq = np.zeros(512, dtype=np.int64)
            else:
                wi, wq = weights
            zi, zq = estimator.equalize(yi, yq, wi, wq, cfg.W)
            ti, tq = ifft512(zi, zq, cfg.W)
            entry = BlockTrace(index, bool(block.pilot), frame_start, (yi, yq), (zi, zq), (ti, tq), (wi, wq))

            if block.pilot:
                hi, hq = estimator.least_squares(yi, yq, self.ref_i, self.ref_q, cfg.W)
                if frame_start:
                    ai, aq = hi.copy(), hq.copy()
                else:
                    ai, aq = estimator.average(*accumulator, hi, hq, cfg.alpha)
                accumulator = (ai, aq)
                weights = estimator.weights(ai, aq, cfg.n0, cfg.nmin)
                entry.Hls = (hi, hq)
                entry.A = (ai, aq)
                entry.W = weights
                entry.phi_s, entry.Cs = estimator.start_estimate(*weights, hi, hq)
                entry.phi_e, entry.Ce = phase.end_estimate(ti, tq, *self.symbols)
            trace.append(entry)
        return trace

    @staticmethod
    def _frames(trace):
        frames = []
        for entry in trace:
            if entry.frame_start:
                frames.append([])
            frames[-1].append(entry)
        return frames

    def _track(self, frame):
        cfg = self.cfg
        tracker = phase.Tracker(cfg.thr)

        first = frame[0]
        first.theta = first.phi_e

        anchor = 0
        while anchor + 1 < len(frame):
            start = frame[anchor]
            end = anchor + cfg.P
            interval = frame[anchor + 1 : end + 1]

            # without a pilot at the end of the interval the rest of the frame keeps the start estimate
            if end >= len(frame) or not frame[end].pilot:
                for entry in frame[anchor + 1 :]:
                    entry.theta = start.phi_s
                    entry.slip = True
                return

            measured = wrap(frame[end].phi_e - start.phi_s, 24)
            step, slip = tracker.update(measured)
            k = phase.slope(step, cfg.P)
            first_theta = (start.phi_s + 256 * k) % TURN
            self.slip_count = min(self.slip_count + slip, 0xFFFF)

            for offset, entry in enumerate(interval):
                entry.theta = (first_theta + 512 * offset * k) % TURN
                entry.slope = k
                entry.slip = slip
            start.measured = measured
            start.step = step
            start.interval = [entry.index for entry in interval]
            anchor = end

    def _output(self, entry):
        thetas = (entry.theta + np.arange(512, dtype=np.int64) * entry.slope) % TURN
        out_i, out_q = rotate(*entry.z, thetas, self.cfg.W)
        return OutBlock(out_i, out_q, entry.pilot, entry.frame_start, bool(entry.slip))
