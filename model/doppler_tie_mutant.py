"""Doppler scale unit with round-half-up"""

# This models one mutant only, for the generator's check of the saturation
# case: the sticky bit of the Doppler engine's scale unit stuck at 1, so that
# the W(32) and W(96) products round an exact tie up instead of to even. The
# unit rounds 1448 (d.re + d.im) or 1448 (d.im - d.re) and negates the
# imaginary part of W(96) after rounding.

from contextlib import contextmanager

import numpy as np

import kp_model as model

SCALE = 1448


def round_half_up(value):
    quotient = value >> 11
    return quotient + ((value - (quotient << 11)) >= 1024)


def mutant_cmul(d_re, d_im, f_re, f_im, step=None, exact_cmul=model.cmul):
    re, im = exact_cmul(d_re, d_im, f_re, f_im, step)
    if step != "doppler_product":
        return re, im
    d_re = np.asarray(d_re, dtype=np.int64)
    d_im = np.asarray(d_im, dtype=np.int64)
    f_re = np.broadcast_to(np.asarray(f_re, dtype=np.int64), d_re.shape)
    f_im = np.broadcast_to(np.asarray(f_im, dtype=np.int64), d_re.shape)
    scaled = (np.abs(f_re) == SCALE) & (np.abs(f_im) == SCALE)
    w96 = scaled & (f_re < 0)
    re_exact = d_re * f_re - d_im * f_im
    im_exact = d_re * f_im + d_im * f_re
    re_new = np.where(scaled, model.sat16(round_half_up(re_exact)), re)
    im_up = np.where(w96, -round_half_up(-im_exact), round_half_up(im_exact))
    im_new = np.where(scaled, model.sat16(im_up), im)
    return re_new, im_new


# swap the model's complex multiply while the block runs
@contextmanager
def active():
    exact = model.cmul
    model.cmul = lambda *args, **kwargs: mutant_cmul(*args, exact_cmul=exact, **kwargs)
    try:
        yield
    finally:
        model.cmul = exact
