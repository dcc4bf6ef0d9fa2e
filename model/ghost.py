from .lane import saturate, wrap_signed

HARMONICS = 8
BINS_PER_HARMONIC = 32
TEMPLATE_LENGTH = 16


def unpack_template(word):
    return wrap_signed(word, 16), wrap_signed(word >> 16, 16)


def pack_template(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def ghost_sums(bins, templates, h):
    """(A11, A22, A12, b1, b2) of harmonic h (1..8).

    bins holds 256 (re, im) pairs, templates 256 (re, im) pairs at index 16t + i.
    """
    base = 2 * TEMPLATE_LENGTH * (h - 1)
    cosine = templates[base:base + TEMPLATE_LENGTH]
    sine = templates[base + TEMPLATE_LENGTH:base + 2 * TEMPLATE_LENGTH]
    a11 = a22 = a12 = b1 = b2 = 0
    for i in range(BINS_PER_HARMONIC):
        c_re, c_im = cosine[i % TEMPLATE_LENGTH]
        s_re, s_im = sine[i % TEMPLATE_LENGTH]
        g_re, g_im = bins[BINS_PER_HARMONIC * (h - 1) + i]
        a11 += c_re * c_re + c_im * c_im
        a22 += s_re * s_re + s_im * s_im
        a12 += c_re * s_re + c_im * s_im
        b1 += c_re * g_re + c_im * g_im
        b2 += s_re * g_re + s_im * g_im
    return a11, a22, a12, b1, b2


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def solve_harmonic(sums, shift):
    """(qa, qb) of one harmonic, or None when det <= 0 (skip)."""
    a11, a22, a12, b1, b2 = sums
    a11 >>= 8
    a22 >>= 8
    a12 >>= 8
    b1 = saturate(b1 >> shift, 32)
    b2 = saturate(b2 >> shift, 32)

    det = a11 * a22 - a12 * a12
    if det <= 0:
        return None
    num_a = a22 * b1 - a12 * b2
    num_b = a11 * b2 - a12 * b1
    return (saturate(truncating_divide(num_a, det), 18),
            saturate(truncating_divide(num_b, det), 18))


def ghost_solve(bins, templates, shift):
    """Solutions of the eight harmonics in order, each (qa, qb) or None."""
    return [solve_harmonic(ghost_sums(bins, templates, h), shift) for h in range(1, HARMONICS + 1)]


def coefficient_step(q, gain, step):
    return min(max((q * gain) >> 15, -step), step)


def ghost_update(solutions, active, staged, gain, step, limit):
    """New staged set (16 values, a1, b1, a2, ...) and the number of skipped harmonics.

    gain and step are those read at the fit's start. Coefficient i is staged from active[i] and limit as they
    stand before its own staging edge, and a skipped harmonic is not written, so it keeps its staged values.
    """
    result = list(staged)
    skips = 0
    for h, solution in enumerate(solutions):
        if solution is None:
            skips += 1
            continue
        for part, q in enumerate(solution):
            index = 2 * h + part
            value = active[index] + coefficient_step(q, gain, step)
            result[index] = min(max(value, -limit), limit)
    return result, skips
