"""Floating-point eigenvector reference"""

import numpy as np


def true_eigenvectors(entries):
    """The two dominant eigenvectors of the exact covariance entries."""
    r = np.zeros((16, 16), dtype=complex)
    for (i, j), (xr, xi) in entries.items():
        r[i, j] = complex(xr, xi)
        r[j, i] = complex(xr, -xi)
    values, vectors = np.linalg.eigh(r)
    order = np.argsort(values)[::-1]
    return vectors[:, order[0]], vectors[:, order[1]], values[order[:2]]


def alignment(fixed, exact):
    """|<fixed, exact>| over the two norms: 1.0 means the same direction."""
    f = np.array([complex(a, b) for a, b in fixed])
    nf = np.linalg.norm(f)
    if nf == 0:
        return 0.0
    return float(abs(np.vdot(exact, f)) / (nf * np.linalg.norm(exact)))
