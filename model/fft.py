# ============================================================================
# fft.py : fixed-point 128-point FFT and log power
# ============================================================================
import math

import numpy as np

POINTS = 128
STAGES = 7

# ------------------------------------------------------------------ twiddles
COS_Q15 = np.array([round(32767 * math.cos(2 * math.pi * k / POINTS)) for k in range(64)], dtype=np.int64)
SIN_Q15 = np.array([round(32767 * math.sin(2 * math.pi * k / POINTS)) for k in range(64)], dtype=np.int64)

BIT_REVERSE = np.array([int(format(p, "07b")[::-1], 2) for p in range(POINTS)], dtype=np.int64)


def transform(i_samples, q_samples):
    """Transform columns of 8-bit samples, shape (columns, 128), into bins."""
    re = np.array(i_samples, dtype=np.int64).reshape(-1, POINTS) << 7
    im = np.array(q_samples, dtype=np.int64).reshape(-1, POINTS) << 7
    columns = re.shape[0]

    for stage in range(1, STAGES + 1):
        span = POINTS >> stage
        re = re.reshape(columns, -1, 2, span)
        im = im.reshape(columns, -1, 2, span)
        a_re, b_re = re[:, :, 0, :], re[:, :, 1, :]
        a_im, b_im = im[:, :, 0, :], im[:, :, 1, :]

        sum_re = (a_re + b_re) >> 1
        sum_im = (a_im + b_im) >> 1
        diff_re = (a_re - b_re) >> 1
        diff_im = (a_im - b_im) >> 1

        if stage < STAGES:
            index = np.arange(span) << (stage - 1)
            cos = COS_Q15[index]
            sin = SIN_Q15[index]
            low_re = (diff_re * cos + diff_im * sin + (1 << 14)) >> 15
            low_im = (diff_im * cos - diff_re * sin + (1 << 14)) >> 15
        else:
            low_re = diff_re
            low_im = diff_im

        re = np.stack([sum_re, low_re], axis=2).reshape(columns, POINTS)
        im = np.stack([sum_im, low_im], axis=2).reshape(columns, POINTS)
        assert re.min() >= -32768 and re.max() <= 32767
        assert im.min() >= -32768 and im.max() <= 32767

    # output position p holds bin bitreverse7(p)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[:, BIT_REVERSE] = re
    out_im[:, BIT_REVERSE] = im
    return out_re, out_im


def log_power(re, im):
    """8-bit log power, 8 times the leading-one position plus three mantissa bits."""
    power = np.asarray(re, dtype=np.int64) ** 2 + np.asarray(im, dtype=np.int64) ** 2
    flat = power.reshape(-1)
    out = np.zeros(flat.shape, dtype=np.int64)
    for n, value in enumerate(flat.tolist()):
        if value:
            lead = value.bit_length() - 1
            if lead >= 3:
                fraction = (value >> (lead - 3)) & 7
            else:
                fraction = (value << (3 - lead)) & 7
            out[n] = 8 * lead + fraction
    return out.reshape(power.shape)


def waterfall_columns(i_samples, q_samples):
    re, im = transform(i_samples, q_samples)
    return log_power(re, im)
