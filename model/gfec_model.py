import numpy as np

LANES = 3
TAPS_PER_LANE = 56
TAPS = LANES * TAPS_PER_LANE
D_MIN = 2
D_MAX = 512
FREEZE_SAMPLES = 256
LOCK_TOLERANCE = 16
MISSES_TO_UNLOCK = 4
ESTIMATOR_MARGIN = 64
ESTIMATOR_LAGS_PER_FRAME = 8
POWER_MAX = (1 << 23) - 1
MISS_CHECK_OFFSET = LOCK_TOLERANCE + 1

# The window end is seen with the train flag of the first sample outside it,
# which the output stage only has after that sample's I word has left. Full gain
# therefore starts one sample later.
FULL_GAIN_DELAY = 1


# ARITHMETIC

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def rnd_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


# REGISTERS

REGISTER_RESET = {
    0x01: 0x0007,
    0x05: 0x0000,
    0x06: 0x1000,
    0x07: 0x0400,
    0x08: 0x00A6,
    0x09: 16,
    0x0B: 2,
    0x0C: 511,
    0x0D: 16,
    0x0E: 8,
    0x10: 24576,
    0x11: 2656,
    0x12: 2552,
    0x13: 3,
}

REGISTER_ADDRESS = {
    "CTRL": 0x01, "CMD": 0x02, "IRQ_MASK": 0x05, "GAIN": 0x06, "GAIN_START": 0x07,
    "MU": 0x08, "D_REG": 0x09, "EST_LAG_MIN": 0x0B, "EST_LAG_MAX": 0x0C,
    "EST_GUARD": 0x0D, "EST_HOLD": 0x0E, "FRAME_LEN": 0x10, "NULL_LEN": 0x11,
    "SYMBOL_LEN": 0x12, "NULL_SHIFT": 0x13,
}


class Registers:
    def __init__(self, writes=()):
        self.raw = dict(REGISTER_RESET)
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        data &= 0xFFFF
        if address == 0x09:
            data = min(max(data & 0x3FF, D_MIN), D_MAX)
        elif address in (0x0B, 0x0C):
            data = min(max(data & 0x1FF, D_MIN), 511)
        if address in self.raw:
            self.raw[address] = data

    adapt = property(lambda self: bool(self.raw[0x01] & 1))
    dcr_en = property(lambda self: bool(self.raw[0x01] & 2))
    est_en = property(lambda self: bool(self.raw[0x01] & 4))
    gain = property(lambda self: self.raw[0x06])
    gain_start = property(lambda self: self.raw[0x07])
    mu_train = property(lambda self: self.raw[0x08] & 0xF)
    mu_data = property(lambda self: (self.raw[0x08] >> 4) & 0xF)
    d_reg = property(lambda self: self.raw[0x09])
    est_lag_min = property(lambda self: self.raw[0x0B])
    est_lag_max = property(lambda self: self.raw[0x0C])
    est_guard = property(lambda self: self.raw[0x0D] & 0xFF)
    est_hold = property(lambda self: self.raw[0x0E] & 0xFF)
    frame_len = property(lambda self: self.raw[0x10] * 8)
    null_len = property(lambda self: self.raw[0x11] & 0xFFF)
    symbol_len = property(lambda self: self.raw[0x12] & 0xFFF)
    null_shift = property(lambda self: self.raw[0x13] & 0x7)


# RECEIVE FRONT END

class RxFront:
    def __init__(self, dcr_en=True):
        self.dcr_en = dcr_en
        self.acc = [0, 0]

    def step(self, word_re, word_im):
        out = []
        for index, word in enumerate((word_re, word_im)):
            acc = self.acc[index]
            dc = acc >> 12
            out.append(sat(word - dc, 12) if self.dcr_en else word)
            self.acc[index] = acc + (((word << 12) - acc) >> 10)
        return out[0], out[1]


# FRAME TIMING

class FrameTiming:
    def __init__(self, regs):
        self.frame_len = regs.frame_len
        self.null_len = regs.null_len
        self.train_len = regs.null_len
        self.null_shift = regs.null_shift
        self.short_acc = 0
        self.long_acc = 0
        self.dip_run = 0
        self.f = None
        self.lock = False
        self.armed = False
        self.hit = False
        self.misses = 0

    def step(self, x_re, x_im):
        power = min(x_re * x_re + x_im * x_im, POWER_MAX)
        self.short_acc += power - (self.short_acc >> 5)
        self.long_acc += power - (self.long_acc >> 12)
        dip = ((self.short_acc >> 5) << self.null_shift) < (self.long_acc >> 12)
        null_end = not dip and self.dip_run >= self.null_len // 2
        self.dip_run = min(self.dip_run + 1, 0xFFF) if dip else 0

        f = 0 if self.f is None else (self.f + 1) % self.frame_len
        advanced = f
        in_place = abs(f - self.null_len) <= LOCK_TOLERANCE
        lock_gained = False
        lock_lost = False

        # null search and flywheel
        if not self.lock:
            if null_end:
                if self.armed and in_place:
                    self.lock = True
                    lock_gained = True
                    self.hit = True
                    self.misses = 0
                f = self.null_len
                self.armed = True
        elif null_end and in_place:
            f = self.null_len
            self.hit = True

        # miss check
        if self.lock and not lock_gained and not null_end and advanced == self.null_len + MISS_CHECK_OFFSET:
            if self.hit:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == MISSES_TO_UNLOCK:
                    self.lock = False
                    self.armed = False
                    self.misses = 0
                    lock_lost = True
            self.hit = False

        self.f = f
        return {
            "f": f,
            "lock": self.lock,
            "train": self.lock and f < self.train_len,
            "frame_start": f == 0,
            "null_end": null_end,
            "lock_gained": lock_gained,
            "lock_lost": lock_lost,
        }


# LOOP-DELAY ESTIMATOR

class DelayEstimator:
    def __init__(self, regs):
        # A range with its ends swapped is the single lag EST_LAG_MIN.
        self.lag_min = regs.est_lag_min
        self.lag_max = max(regs.est_lag_max, regs.est_lag_min)
        self.guard = regs.est_guard
        self.hold = regs.est_hold
        self.null_len = regs.null_len
        self.group = 0
        self.best = None
        self.previous_peak = None
        self.peak = 0
        self.accepted = False
        self.d_accepted = None
        self.pending_d = None
        self.window_ok = False
        self.lags = []
        self.corr = []
        self.energy = []
        self.sweeps = []

    def group_lags(self):
        first = self.lag_min + ESTIMATOR_LAGS_PER_FRAME * self.group
        last = min(first + ESTIMATOR_LAGS_PER_FRAME - 1, self.lag_max)
        return list(range(first, last + 1))

    def restart_sweep(self):
        self.group = 0
        self.best = None
        self.previous_peak = None
        self.pending_d = None

    def step(self, n, frame, x_re, x_im, y_history, muted):
        if frame["lock_lost"]:
            self.restart_sweep()
        f = frame["f"]
        first = ESTIMATOR_MARGIN
        last = self.null_len - ESTIMATOR_MARGIN - 1
        if last < first:
            return None

        # window start
        if f == first:
            self.lags = self.group_lags()
            self.corr = [[0, 0] for _ in self.lags]
            self.energy = [0 for _ in self.lags]
            self.window_ok = frame["lock"]
            self.count = 0
        if not self.lags or not (first <= f <= last):
            return None

        # accumulate
        self.window_ok = self.window_ok and frame["lock"] and not muted
        self.count += 1
        for index, lag in enumerate(self.lags):
            y_re, y_im = y_history.sample(n - lag)
            self.corr[index][0] += x_re * y_re + x_im * y_im
            self.corr[index][1] += x_im * y_re - x_re * y_im
            self.energy[index] += y_re * y_re + y_im * y_im
        if f != last:
            return None

        # window end
        lags = self.lags
        self.lags = []
        if not self.window_ok or self.count != last - first + 1:
            return None
        for index, lag in enumerate(lags):
            c_re, c_im = self.corr[index]
            score = (c_re >> 8) ** 2 + (c_im >> 8) ** 2
            weight = (self.energy[index] >> 8) + 1
            if self.best is None or score * self.best[2] > self.best[1] * weight:
                self.best = (lag, score, weight)
        if lags[-1] < self.lag_max:
            self.group += 1
            return None

        # sweep done
        peak = self.best[0]
        self.peak = peak
        self.group = 0
        self.best = None
        decision = "none"
        candidate = max(D_MIN, peak - self.guard)
        if self.accepted and abs(peak - (self.d_accepted + self.guard)) <= self.hold:
            decision = "hold"
        elif self.previous_peak is not None and abs(self.previous_peak - peak) <= 1:
            self.pending_d = candidate
            decision = "accept"
        self.previous_peak = peak
        self.sweeps.append((n, peak, decision))
        return peak


# FIR LANES, ADDER TREE AND UPDATE ENGINE

class SampleHistory:
    def __init__(self, capacity):
        self.offset = D_MAX + TAPS + 8
        self.re = np.zeros(capacity + self.offset, dtype=np.int64)
        self.im = np.zeros(capacity + self.offset, dtype=np.int64)
        self.muted = np.zeros(capacity + self.offset, dtype=bool)

    def put(self, n, y_re, y_im, muted=False):
        self.re[self.offset + n] = y_re
        self.im[self.offset + n] = y_im
        self.muted[self.offset + n] = muted

    def sample(self, n):
        return int(self.re[self.offset + n]), int(self.im[self.offset + n])

    def window(self, newest, length):
        start = self.offset + newest - length + 1
        stop = self.offset + newest + 1
        return self.re[start:stop][::-1], self.im[start:stop][::-1]


class FirBank:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.w_re = np.zeros(lanes * TAPS_PER_LANE, dtype=np.int64)
        self.w_im = np.zeros(lanes * TAPS_PER_LANE, dtype=np.int64)

    def clear(self):
        self.w_re[:] = 0
        self.w_im[:] = 0

    def lane_sums(self, y_history, m, d):
        y_re, y_im = y_history.window(m - d, self.lanes * TAPS_PER_LANE)
        acc_re = (self.w_re * y_re - self.w_im * y_im).reshape(self.lanes, TAPS_PER_LANE).sum(axis=1)
        acc_im = (self.w_re * y_im + self.w_im * y_re).reshape(self.lanes, TAPS_PER_LANE).sum(axis=1)
        return sat_array(rnd_array(acc_re, 6), 24), sat_array(rnd_array(acc_im, 6), 24)

    def yhat(self, y_history, m, d):
        sum_re, sum_im = self.lane_sums(y_history, m, d)
        return int(sum_re.sum()), int(sum_im.sum())

    def update(self, lane, e_re, e_im, step, y_history, m, d):
        if step == 0:
            me_re, me_im = e_re, e_im
        else:
            me_re, me_im = rnd(e_re, step), rnd(e_im, step)
        newest = m - 2 - d - TAPS_PER_LANE * lane
        yr_re, yr_im = y_history.window(newest, TAPS_PER_LANE)
        u_re = me_re * yr_re + me_im * yr_im
        u_im = me_im * yr_re - me_re * yr_im
        taps = slice(lane * TAPS_PER_LANE, (lane + 1) * TAPS_PER_LANE)
        self.w_re[taps] = sat_array(self.w_re[taps] + rnd_array(u_re, 12), 16)
        self.w_im[taps] = sat_array(self.w_im[taps] + rnd_array(u_im, 12), 16)


# OUTPUT STAGE

class TxStage:
    def step(self, x_re, x_im, yhat_re, yhat_im, gain, muted):
        result = {"saturated": 0}
        for name, x, yhat in (("re", x_re, yhat_re), ("im", x_im, yhat_im)):
            e = (x << 8) - yhat
            e_r = sat(rnd(e, 4), 16)
            scaled = rnd(e_r * gain, 16)
            y = sat(scaled, 12)
            if muted:
                y = 0
            elif y != scaled:
                result["saturated"] += 1
            result["e_" + name] = e
            result["er_" + name] = e_r
            result["y_" + name] = y
        return result


# CHIP

class GfecModel:
    def __init__(self, writes=(), capacity=1 << 16, lanes=LANES):
        self.regs = Registers(writes)
        self.lanes = lanes
        self.rx = RxFront(self.regs.dcr_en)
        self.frame = FrameTiming(self.regs)
        self.estimator = DelayEstimator(self.regs)
        self.fir = FirBank(lanes)
        self.tx = TxStage()
        self.y_history = SampleHistory(capacity)
        self.e_r = {}
        self.train = {}
        self.n = 0

        self.d_cur = self.regs.d_reg
        self.frame_history = [(False, None), (False, None)]
        self.clear_point = 0
        self.clear_points = [0]
        self.d_changes = []
        self.full_gain = False
        self.full_gain_from = None
        self.window_qualified = False
        self.previous_train = False

    @property
    def d_accepted(self):
        return not self.regs.est_en or self.estimator.accepted

    def start_clear_point(self, n):
        self.clear_point = n
        self.clear_points.append(n)
        self.fir.clear()
        self.full_gain = False
        self.full_gain_from = None
        self.window_qualified = False

    def step(self, adc_re, adc_im, mute=False):
        n = self.n
        regs = self.regs

        # receive and frame timing
        x_re, x_im = self.rx.step(adc_re, adc_im)
        frame = self.frame.step(x_re, x_im)
        self.train[n] = frame["train"]

        # accepted delay at the frame boundary
        # The pending delay is applied on the lock and count of sample n-2,
        # which are the newest ones known at s = 0 of period n-1.
        lock_before, f_before = self.frame_history[0]
        self.frame_history = [self.frame_history[1], (frame["lock"], frame["f"])]
        estimator = self.estimator
        if estimator.pending_d is not None and lock_before and f_before == regs.frame_len - 2:
            new_d = estimator.pending_d
            estimator.pending_d = None
            estimator.accepted = True
            estimator.d_accepted = new_d
            if regs.est_en and new_d != self.d_cur:
                self.d_changes.append((n, self.d_cur, new_d))
                self.d_cur = new_d
                self.start_clear_point(n)

        # fir pass for yhat(n)
        frozen = n < self.clear_point + FREEZE_SAMPLES
        if frozen:
            yhat_re, yhat_im = 0, 0
        else:
            yhat_re, yhat_im = self.fir.yhat(self.y_history, n, self.d_cur)

        # tap update in the same pass
        source = n - 2
        skip = (
            not regs.adapt
            or source < self.clear_point + FREEZE_SAMPLES - 2
            or source < 0
            or bool(self.y_history.muted[self.y_history.offset + source])
        )
        if not skip:
            lane = (n - self.clear_point) % self.lanes
            step = regs.mu_train if self.train[source] else regs.mu_data
            e_re, e_im = self.e_r[source]
            self.fir.update(lane, e_re, e_im, step, self.y_history, n, self.d_cur)
        self.e_r.pop(source - 1, None)
        self.train.pop(source - 1, None)

        # output stage
        if self.full_gain_from is not None and n >= self.full_gain_from:
            self.full_gain = True
        gain = regs.gain if self.full_gain else regs.gain_start
        out = self.tx.step(x_re, x_im, yhat_re, yhat_im, gain, mute)
        self.e_r[n] = (out["er_re"], out["er_im"])
        self.y_history.put(n, out["y_re"], out["y_im"], mute)

        # estimator
        peak = self.estimator.step(n, frame, x_re, x_im, self.y_history, mute)

        # start-up gain
        train = frame["train"]
        if train and not self.previous_train:
            self.window_qualified = frame["f"] == 0 and n >= self.clear_point and self.d_accepted
        elif train:
            self.window_qualified = self.window_qualified and self.d_accepted
        elif self.previous_train:
            if self.window_qualified and self.full_gain_from is None and not self.full_gain:
                self.full_gain_from = n + FULL_GAIN_DELAY
            self.window_qualified = False
        self.previous_train = train

        self.n += 1
        out.update(
            n=n, x_re=x_re, x_im=x_im, yhat_re=yhat_re, yhat_im=yhat_im, gain=gain,
            d_cur=self.d_cur, frozen=frozen, updated=not skip, peak=peak, **frame,
        )
        return out


TRACE_FIELDS = (
    "n", "x_re", "x_im", "f", "lock", "train", "d_cur", "frozen", "updated",
    "yhat_re", "yhat_im", "er_re", "er_im", "gain", "y_re", "y_im", "saturated",
)


def trace_line(out):
    return " ".join(str(int(out[name])) for name in TRACE_FIELDS)
