import numpy as np

from gfec_model import rnd, sat

TAP_ONE = 1 << 14


def quantize_gain(gain):
    def one(value):
        return int(np.clip(np.round(value * TAP_ONE), -(1 << 15), (1 << 15) - 1))

    return one(gain.real), one(gain.imag)


def path(delay, level_db, phase_deg=0.0):
    gain = 10 ** (level_db / 20) * np.exp(1j * np.deg2rad(phase_deg))
    return (delay,) + quantize_gain(gain)


def shaped_path(delay, level_db, phase_deg=0.0, bandwidth=1.0, span=3):
    # Windowed sinc around delay (which may be fractional). A bandwidth below 1
    # stands for the repeater's channel filter, which keeps loop gain out of the
    # unused band.
    base = int(np.floor(delay))
    scale = 10 ** (level_db / 20) * np.exp(1j * np.deg2rad(phase_deg))
    paths = []
    for position in range(base - span + 1, base + span + 1):
        offset = position - delay
        weight = bandwidth * np.sinc(bandwidth * offset) * (0.5 + 0.5 * np.cos(np.pi * offset / (span + 0.5)))
        paths.append((position,) + quantize_gain(weight * scale))
    return paths


def fractional_path(delay, level_db, phase_deg=0.0, span=3):
    return shaped_path(delay, level_db, phase_deg, 1.0, span)


class EchoChannel:
    def __init__(self, paths, moved_paths=(), move_at=0):
        self.paths = list(paths)
        self.moved_paths = list(moved_paths)
        self.move_at = move_at
        for delay, _, _ in self.paths + self.moved_paths:
            if delay < 2:
                raise ValueError("echo delay below 2 samples")

    def active(self, n):
        if self.move_at and n >= self.move_at:
            return self.moved_paths
        return self.paths

    def adc_word(self, n, s_re, s_im, y_history):
        v_re = 0
        v_im = 0
        for delay, h_re, h_im in self.active(n):
            y_re, y_im = y_history.sample(n - delay)
            v_re += h_re * y_re - h_im * y_im
            v_im += h_re * y_im + h_im * y_re
        return sat(s_re + rnd(v_re, 14), 12), sat(s_im + rnd(v_im, 14), 12)
