#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from channel import EchoChannel
from gfec_model import (
    FirBank, GfecModel, Registers, RxFront, SampleHistory, TxStage,
    rnd, rnd_array, sat, sat_array,
)

checks = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        checks["passed"] += 1
    else:
        checks["failed"] += 1
        print("FAIL %s %s" % (name, detail))


# ROUNDING AND SATURATION

def test_arithmetic():
    check("rnd half up", rnd(8, 4) == 1 and rnd(7, 4) == 0 and rnd(24, 4) == 2)
    check("rnd negative half", rnd(-8, 4) == 0, rnd(-8, 4))
    check("rnd negative below half", rnd(-9, 4) == -1, rnd(-9, 4))
    check("rnd one bit", rnd(1, 1) == 1 and rnd(-1, 1) == 0 and rnd(-3, 1) == -1)
    check("sat12 edges", sat(2047, 12) == 2047 and sat(2048, 12) == 2047 and sat(-2048, 12) == -2048 and sat(-2049, 12) == -2048)
    check("sat16 edges", sat(1 << 20, 16) == 32767 and sat(-(1 << 20), 16) == -32768)
    values = np.array([-2049, -2048, -9, -8, 7, 8, 2047, 2048], dtype=np.int64)
    check("array sat", list(sat_array(values, 12)) == [sat(int(v), 12) for v in values])
    check("array rnd", list(rnd_array(values, 4)) == [rnd(int(v), 4) for v in values])


# OUTPUT STAGE

def test_tx_stage():
    tx = TxStage()
    out = tx.step(100, -100, 0, 0, 0x1000, False)
    check("unity gain passes x", (out["y_re"], out["y_im"]) == (100, -100), out)
    out = tx.step(2047, -2048, 0, 0, 0xFFFF, False)
    check("full scale saturates", (out["y_re"], out["y_im"], out["saturated"]) == (2047, -2048, 2), out)
    out = tx.step(0, 0, -8, 8, 0x1000, False)
    check("e_r rounds half up", (out["er_re"], out["er_im"]) == (1, 0), out)
    out = tx.step(2047, 2047, -(1 << 25), 0, 0x1000, False)
    check("e_r saturates", out["er_re"] == 32767, out)
    out = tx.step(500, 500, 0, 0, 0x1000, True)
    check("mute zeroes y", (out["y_re"], out["y_im"], out["saturated"]) == (0, 0, 0), out)


# RECEIVE FRONT END

def test_dc_removal():
    rx = RxFront(True)
    for _ in range(20000):
        x_re, x_im = rx.step(300, -300)
    check("dc removed", abs(x_re) <= 1 and abs(x_im) <= 1, (x_re, x_im))
    check("first word passes", RxFront(True).step(5, 6) == (5, 6))


# FIR AND UPDATE

def test_fir_single_tap():
    history = SampleHistory(64)
    history.put(10, 100, -50)
    fir = FirBank()
    fir.w_re[3] = 1 << 14
    fir.w_im[3] = 1 << 13
    yhat = fir.yhat(history, 15, 2)
    expected = (100 << 8) + (50 << 7), (-50 << 8) + (100 << 7)
    check("single tap yhat", yhat == expected, (yhat, expected))


def test_update_converges_open_loop():
    rng = np.random.default_rng(3)
    samples = 6000
    history = SampleHistory(samples)
    y = np.round(rng.standard_normal((samples, 2)) * 400).astype(int)
    for n in range(samples):
        history.put(n, int(y[n, 0]), int(y[n, 1]))
    fir = FirBank()
    h_re, h_im = 6000, -3000
    residual = {}
    for m in range(samples):
        yhat_re, yhat_im = fir.yhat(history, m, 2)
        if m >= 2:
            fir.update(m % fir.lanes, residual[m - 2][0], residual[m - 2][1], 4, history, m, 2)
        y_re, y_im = history.sample(m - 7)
        x_re = rnd(h_re * y_re - h_im * y_im, 14)
        x_im = rnd(h_re * y_im + h_im * y_re, 14)
        residual[m] = sat(rnd((x_re << 8) - yhat_re, 4), 16), sat(rnd((x_im << 8) - yhat_im, 4), 16)
    check("update finds tap", abs(fir.w_re[5] - h_re) < 100 and abs(fir.w_im[5] - h_im) < 100, (fir.w_re[5], fir.w_im[5]))


# REGISTERS AND CHANNEL

def test_registers():
    regs = Registers([(0x09, 0), (0x0B, 0x1FF), (0x0C, 1), (0x08, 0x0053)])
    check("D_REG clamps low", regs.d_reg == 2, regs.d_reg)
    check("lag clamps", (regs.est_lag_min, regs.est_lag_max) == (511, 2), (regs.est_lag_min, regs.est_lag_max))
    check("mu fields", (regs.mu_train, regs.mu_data) == (3, 5))
    check("reset gain start", Registers().gain_start == 0x0400)


def test_channel():
    history = SampleHistory(16)
    history.put(3, 1000, 0)
    channel = EchoChannel([(2, 1 << 13, 0)])
    check("channel half gain", channel.adc_word(5, 10, 0, history) == (510, 0))
    check("channel saturates", channel.adc_word(5, 2000, 0, history) == (2047, 0))


# CLOSED LOOP

def test_freeze_and_gain():
    model = GfecModel([(0x01, 0x0003), (0x09, 2)], capacity=400)
    outs = [model.step(200, 0) for _ in range(300)]
    check("yhat frozen", all(out["yhat_re"] == 0 for out in outs[:256]))
    check("no update in freeze", not any(out["updated"] for out in outs[:256]) and outs[256]["updated"])
    check("start gain", outs[0]["gain"] == 0x0400)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print("%d passed, %d failed" % (checks["passed"], checks["failed"]))
    return 1 if checks["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
