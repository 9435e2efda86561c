# ----------------------------------------------------------------------
# channel.py    Synthetic two-cluster high-speed-train channel
# ----------------------------------------------------------------------

import math

import numpy as np

SYMBOL_SECONDS = 35.714e-6
SUBCARRIERS = 3276
ESTIMATES = 1638
LINKS = 8
CYCLIC_PREFIX_BINS = 288


class Tap:
    """A tap at delay + drift x symbol bins."""

    def __init__(self, delay, cluster, gains, drift=0.0):
        if not 0 <= delay < CYCLIC_PREFIX_BINS:
            raise ValueError("tap delay lies outside the cyclic prefix")
        self.delay = delay
        self.cluster = cluster
        self.gains = np.asarray(gains, dtype=complex)
        self.drift = drift

    def delay_at(self, symbol):
        return self.delay + self.drift * symbol


class Channel:
    """Taps at fractional delays (in bins of 8.14 ns) with one residual Doppler per cluster."""

    def __init__(self, taps, dopplers=(300.0, -250.0)):
        self.taps = list(taps)
        self.dopplers = tuple(dopplers)

    def doppler_units(self, cluster):
        # Register units of 2^-16 turn per symbol
        return int(round(self.dopplers[cluster] * SYMBOL_SECONDS * 65536))

    def response(self, symbol, subcarriers=None):
        """Channel of every link at the given subcarriers and running symbol count, in estimate units."""
        if subcarriers is None:
            subcarriers = np.arange(SUBCARRIERS)
        subcarriers = np.asarray(subcarriers, dtype=float)
        result = np.zeros((LINKS, len(subcarriers)), dtype=complex)
        for tap in self.taps:
            rotation = np.exp(2j * math.pi * self.dopplers[tap.cluster] * symbol * SYMBOL_SECONDS)
            delay_phase = np.exp(-2j * math.pi * subcarriers * tap.delay_at(symbol) / 4096)
            result += np.outer(tap.gains * rotation, delay_phase)
        return result

    def estimates(self, symbol, links=range(LINKS), noise=0.0, seed=None, clip=True):
        """Least-squares DMRS estimates on the comb (estimate j on subcarrier 2j), 16-bit (i, q) pairs."""
        links = list(links)
        response = self.response(symbol, 2 * np.arange(ESTIMATES))[links]
        if noise:
            generator = np.random.default_rng(seed)
            response = response + noise * (generator.standard_normal(response.shape) + 1j * generator.standard_normal(response.shape)) / math.sqrt(2)
        real = np.round(response.real)
        imag = np.round(response.imag)
        if clip:
            real = np.clip(real, -32768, 32767)
            imag = np.clip(imag, -32768, 32767)
        return [list(zip(real[row].astype(int).tolist(), imag[row].astype(int).tolist())) for row in range(len(links))]

    def with_tap_scaled(self, index, factor):
        """The same channel with the gains of one tap multiplied by factor."""
        taps = [Tap(tap.delay, tap.cluster, tap.gains * (factor if position == index else 1.0), tap.drift)
                for position, tap in enumerate(self.taps)]
        return Channel(taps, self.dopplers)


def link_gains(amplitude, seed):
    """Equal magnitude on every link with a random phase per link."""
    generator = np.random.default_rng(seed)
    return amplitude * np.exp(2j * math.pi * generator.random(LINKS))


def train_channel(scale=1.0, seed=1, dopplers=(300.0, -250.0)):
    """Two clusters of two taps, each cluster with one tap on a bin and one off the bin."""
    taps = [
        Tap(20.0, 0, link_gains(4000 * scale, seed)),
        Tap(31.5, 0, link_gains(3000 * scale, seed + 1)),
        Tap(57.25, 1, link_gains(3500 * scale, seed + 2)),
        Tap(68.0, 1, link_gains(2600 * scale, seed + 3)),
    ]
    return Channel(taps, dopplers)


def ladder_channel(seed=11, dopplers=(300.0, -250.0)):
    """Ten taps alternating between the clusters, off the bin by different fractions, in falling power."""
    layout = [
        (12.0, 0, 5200), (23.3, 1, 4700), (37.6, 0, 4300), (49.1, 1, 3900), (66.8, 0, 3500),
        (81.4, 1, 3100), (97.2, 0, 2800), (118.7, 1, 2500), (140.5, 0, 2200), (163.9, 1, 1900),
    ]
    taps = [Tap(delay, cluster, link_gains(amplitude, seed + index))
            for index, (delay, cluster, amplitude) in enumerate(layout)]
    return Channel(taps, dopplers)


def edge_channel(seed=21, dopplers=(300.0, -250.0)):
    """Four taps, the strongest at zero delay, so that its sidelobes fill the last bins of the transform."""
    layout = [(0.0, 0, 7000), (9.5, 1, 5000), (30.25, 0, 4000), (52.75, 1, 3200)]
    taps = [Tap(delay, cluster, link_gains(amplitude, seed + index))
            for index, (delay, cluster, amplitude) in enumerate(layout)]
    return Channel(taps, dopplers)
