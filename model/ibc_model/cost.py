import numpy as np

COST_MAX = 0xFFFF


def exp_golomb_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def rate(dx, dy, pred_x, pred_y):
    return exp_golomb_length(dx - pred_x) + exp_golomb_length(dy - pred_y)


def rate_term(lam, rate_bits, rate_en=1):
    return ((lam if rate_en else 0) * rate_bits) >> 4


def cost(sad, lam, rate_bits, rate_en=1, valid=True):
    total = (sad if valid else COST_MAX) + rate_term(lam, rate_bits, rate_en)
    return min(total, COST_MAX)


# VECTOR FORMS

_TABLE_SPAN = 1024
_LENGTH_TABLE = np.array([exp_golomb_length(v)
                          for v in range(-_TABLE_SPAN, _TABLE_SPAN + 1)],
                         dtype=np.int64)


def exp_golomb_lengths(values):
    values = np.asarray(values, dtype=np.int64)
    return _LENGTH_TABLE[values + _TABLE_SPAN]


def costs(sads, valid, term):
    sads = np.where(valid, sads, COST_MAX)
    return np.minimum(sads + term, COST_MAX)
