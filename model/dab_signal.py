import numpy as np


class FrameShape:
    def __init__(self, fft_size, carriers, guard, null_len, symbols):
        self.fft_size = fft_size
        self.carriers = carriers
        self.guard = guard
        self.null_len = null_len
        self.symbols = symbols
        self.symbol_len = fft_size + guard
        self.frame_len = null_len + symbols * self.symbol_len
        if self.frame_len % 8:
            raise ValueError("frame length must be a multiple of 8 samples")

    def registers(self):
        return {
            "FRAME_LEN": self.frame_len // 8,
            "NULL_LEN": self.null_len,
            "SYMBOL_LEN": self.symbol_len,
        }


MODE_I = FrameShape(2048, 1536, 504, 2656, 76)

# A 256-point symbol keeps the cyclic-prefix lag outside the tap span for
# D up to 32, and the long null gives the estimator 512 samples a frame. Two
# symbols (the PRS and one data symbol) keep the frame at 1,280 samples.
SHORT = FrameShape(256, 192, 64, 640, 2)


def ofdm_symbol(rng, shape):
    half = shape.carriers // 2
    bins = np.zeros(shape.fft_size, dtype=complex)
    points = (rng.choice([-1.0, 1.0], shape.carriers) + 1j * rng.choice([-1.0, 1.0], shape.carriers))
    bins[1:half + 1] = points[:half]
    bins[-half:] = points[half:]
    body = np.fft.ifft(bins)
    return np.concatenate([body[-shape.guard:], body])


def direct_signal(samples, shape, level_dbfs=-12.0, snr_db=20.0, start=0, seed=1):
    rng = np.random.default_rng(seed)
    reference = ofdm_symbol(rng, shape)
    frames = (start + samples) // shape.frame_len + 1
    pieces = []
    for _ in range(frames):
        pieces.append(np.zeros(shape.null_len, dtype=complex))
        pieces.append(reference)
        for _ in range(shape.symbols - 1):
            pieces.append(ofdm_symbol(rng, shape))
    clean = np.concatenate(pieces)[start:start + samples]

    body = np.concatenate(pieces[1:1 + shape.symbols])
    rms = np.sqrt(np.mean(np.abs(body) ** 2) / 2)
    target = 2048 * 10 ** (level_dbfs / 20)
    clean *= target / rms
    noise_rms = target * 10 ** (-snr_db / 20)
    noise = noise_rms * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    signal = clean + noise
    s_re = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    s_im = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return s_re, s_im
