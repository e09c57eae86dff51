import numpy as np


def h_matrix(h):
    """h[r][c] raw (real, imag) to a complex matrix in value units."""
    return np.array([[complex(re, im) for (re, im) in row] for row in h]) * 2.0 ** -15


def weights(h, sigma2):
    """W = (H^H H + sigma2 I)^-1 H^H in double precision, value units."""
    matrix = h_matrix(h)
    gram = matrix.conj().T @ matrix + sigma2 * 2.0 ** -14 * np.eye(4)
    return np.linalg.solve(gram, matrix.conj().T)
