import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import pencil  # noqa: E402
from model.fixed import bitlen, rnd_shift  # noqa: E402


def steering(u, count=40):
    return np.exp(1j * np.pi * u * np.arange(count))


def transform(samples):
    matrix = np.zeros((50, 16), dtype=np.int64)
    for k in range(25):
        for m in range(8):
            s = samples[k + m] + samples[k + 15 - m]
            d = samples[k + m] - samples[k + 15 - m]
            matrix[k][m] = int(s.real)
            matrix[k + 25][m] = -int(s.imag)
            matrix[k][8 + m] = int(d.imag)
            matrix[k + 25][8 + m] = int(d.real)
    largest = int(np.max(np.abs(matrix)))
    exponent = 0 if largest == 0 else bitlen(largest) - 13
    scaled = np.array([[rnd_shift(int(v), exponent) for v in row] for row in matrix], dtype=np.int64)
    return scaled, exponent


def record(targets, snr_db=None, rng=None, amplitude=12000):
    signal = np.zeros(40, dtype=complex)
    for u, gain in targets:
        signal += gain * steering(u)
    signal *= amplitude / max(1.0, np.max(np.abs(signal.real)), np.max(np.abs(signal.imag)))
    if snr_db is not None:
        power = np.mean(np.abs(steering(0.0) * amplitude / len(targets)) ** 2)
        sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
        signal = signal + sigma * (rng.standard_normal(40) + 1j * rng.standard_normal(40))
    samples = np.round(signal.real).astype(np.int64) + 1j * np.round(signal.imag).astype(np.int64)
    samples = np.clip(samples.real, -32768, 32767) + 1j * np.clip(samples.imag, -32768, 32767)
    return samples


def float_svd(scaled):
    # float Jacobi stand-in: numpy SVD of the scaled matrix, V rounded to Q2.14
    _, values, vt = np.linalg.svd(scaled.astype(float))
    v = np.clip(np.round(vt.T * 16384), -32768, 32767).astype(np.int64)
    alpha = [int(round(x * x)) for x in values] + [0] * (16 - len(values))
    return alpha, v


def subspace_from_eigenvalues(eigen, rng):
    # real signal subspace whose pencil has the given eigenvalues tan(mu/2)
    n = np.arange(16) - 7.5
    q = np.zeros((16, 16), dtype=complex)
    for m in range(8):
        q[m][m] = 1
        q[15 - m][m] = 1
        q[m][8 + m] = 1j
        q[15 - m][8 + m] = -1j
    q /= np.sqrt(2)
    basis = []
    for lam in eigen:
        mu = 2 * np.arctan(complex(lam))
        vector = q.conj().T @ np.exp(1j * mu * n)
        if abs(np.imag(lam)) < 1e-12:
            basis.append(vector.real)
        elif np.imag(lam) > 0:
            basis.append(vector.real)
            basis.append(vector.imag)
    e, _ = np.linalg.qr(np.array(basis).T)
    e = e @ np.linalg.qr(rng.standard_normal((len(eigen), len(eigen))))[0]
    return e


def placed(e, rng, columns=None):
    # E's columns into a 16 by 16 V at random positions, with falling alphas
    order = e.shape[1]
    if columns is None:
        columns = list(rng.permutation(16)[:order])
    v = np.zeros((16, 16), dtype=np.int64)
    used = set(columns)
    rest = [c for c in range(16) if c not in used]
    filler = np.linalg.qr(rng.standard_normal((16, 16)))[0]
    for j, c in enumerate(columns):
        v[:, c] = np.clip(np.round(e[:, j] * 16384), -32768, 32767)
    for j, c in enumerate(rest):
        v[:, c] = np.round(filler[:, j] * 16384)
    alpha = [int(rng.integers(0, 1 << 20)) for _ in range(16)]
    for j, c in enumerate(columns):
        alpha[c] = (1 << 36) >> j
    return alpha, v


K1 = np.zeros((15, 16))
K2 = np.zeros((15, 16))
for r in range(7):
    K1[r][r] = K1[r][r + 1] = 0.5
    K1[r + 8][r + 8] = K1[r + 8][r + 9] = 0.5
    K2[r][r + 8] = -0.5
    K2[r][r + 9] = 0.5
    K2[r + 8][r] = 0.5
    K2[r + 8][r + 1] = -0.5
K1[7][7] = np.sqrt(0.5)
K2[7][15] = -np.sqrt(0.5)

NULL_VECTORS = np.array(pencil.NULL_VECTORS, dtype=float)


def reference(alpha, v, tau):
    # float64 version of the same algorithm
    order = pencil.model_order(alpha, tau) if max(alpha) > 0 else 0
    if order == 0:
        return []
    columns = [c for _, c in pencil.rank(alpha)[:order]]
    e = np.asarray(v, dtype=float)[:, columns] / 16384
    index = orientation(e)
    left, right = pencil_pair(index)
    psi = np.linalg.lstsq(left @ e, right @ e, rcond=None)[0]
    return reference_from_psi(psi, index)


def pencil_pair(index):
    exchange, own, other, shift = pencil.ORIENTATION_FORMS[index]
    left, right = (K2, K1) if exchange else (K1, K2)
    if own:
        left = (own * left + other * right) / (1 << shift)
    return left, right


def orientation(e):
    # the specification's choice of pencil: the least scaled weight of E on the null vectors
    weights = [np.max(np.abs(vector @ e)) * pencil.WEIGHT_SCALE[index] for index, vector in enumerate(NULL_VECTORS)]
    return int(np.argmin(weights))


def tangent(phi, index):
    # lambda = tan(pi u / 2) as numerator and denominator, from an eigenvalue phi of the oriented pencil
    return [
        (phi, 1.0),
        (1.0, phi),
        (phi, 2 - phi),
        (phi, 2 + phi),
        (2 * phi, 4 - phi),
        (2 * phi, 4 + phi),
        (4 - phi, 2 * phi),
        (4 + phi, 2 * phi),
    ][index]


def reference_from_psi(psi, index=0):
    # lambda = tan(pi u / 2) from an eigenvalue phi of the oriented pencil
    result = []
    for phi in np.linalg.eigvals(psi):
        status = pencil.STATUS_MERGED if abs(phi.imag) > 1e-9 else pencil.STATUS_VALID
        numerator, denominator = tangent(phi.real, index)
        u = 1.0 if denominator == 0 else 2 / np.pi * np.arctan(numerator / denominator)
        result.append((u, status))
    return sorted(result)


def wrapped(error):
    # u = 1 and u = -1 are one direction
    return abs((error + 1) % 2 - 1)


def psi_input(psi):
    # float pencil matrix as the back-substitution would leave it (Q8.16)
    return [[int(max(-pencil.QUOTIENT_MAX, min(pencil.QUOTIENT_MAX, round(x * 65536)))) for x in row] for row in psi]


def decode(data):
    u = (data >> 27) & 0xFFFF
    if u >= 0x8000:
        u -= 0x10000
    return dict(tag=data & 0xFFFF, index=(data >> 16) & 3, order=(data >> 18) & 7, sweeps=(data >> 21) & 7,
                status=(data >> 24) & 7, u=u, mantissa=(data >> 43) & 0xFFFF, exponent=(data >> 59) & 31)
