from dataclasses import dataclass, field

PAIRS = 4
SAMPLE_BITS = 12
LEVEL_BITS = 4
SOFT_BITS = 10
ACC_MIN = -32768
ACC_MAX = 32767
NOISE_MIN = -64
NOISE_MAX = 63
ERR_SUM_BITS = 24
RESET_WINDOW = 4
UPDATE_DELAY = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(sample48):
    return [signed(sample48 >> (SAMPLE_BITS * q), SAMPLE_BITS) for q in range(PAIRS)]


def pack_fields(values, bits):
    word = 0
    for q, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * q)
    return word


def pack_sample(values):
    for value in values:
        if not -2048 <= value <= 2047:
            raise ValueError(f"sample {value} outside Q7.5")
    return pack_fields(values, SAMPLE_BITS)


def residual_sign(residual):
    return 1 if residual >= 0 else -1


def slice_pair(x, p_sum):
    """Wrap, slice and noise estimate of one pair.

    x is the sample in units of 2^-5 and p_sum the exact prediction in units
    of 2^-11. Returns a dict with every intermediate value of the steps.
    """
    prediction = p_sum >> 6
    y = x - prediction
    w = signed(y, SOFT_BITS)
    level = w >> 6
    decision = 2 * level + 1
    residual = (y % 64) - 32
    sign = residual_sign(residual)
    unwrapped = y - (y % 64) + 32
    n5 = x - unwrapped
    saturated = min(max(n5, NOISE_MIN), NOISE_MAX)
    noise = saturated >> 1

    # identities stated in the specification
    assert -512 <= w <= 511
    assert -8 <= level <= 7
    assert residual == w - 32 * decision
    assert sign == (1 if (y >> 5) & 1 else -1)
    assert (unwrapped - 32 * decision) % 1024 == 0
    assert n5 == residual + prediction
    assert n5 % 64 == (x - 32) % 64
    assert noise == min(max(n5 >> 1, -32), 31)

    return {
        "x": x,
        "p_sum": p_sum,
        "P": prediction,
        "Y": y,
        "W": w,
        "M": level,
        "D": decision,
        "E": residual,
        "sign": sign,
        "U": unwrapped,
        "N5": n5,
        "n": noise,
        "noise_sat": 1 if n5 > NOISE_MAX else -1 if n5 < NOISE_MIN else 0,
    }


@dataclass
class SymbolResult:
    index: int
    sample48: int
    dec_level: int
    dec_soft: int
    x: list
    p_sum: list
    P: list
    Y: list
    W: list
    M: list
    E: list
    N5: list
    n: list
    noise_sat: list
    update_source: int | None = None
    update: list | None = None
    acc_sat_high: int = 0
    acc_sat_low: int = 0
    window_closed: bool = False
    pairs: list = field(default_factory=list)


class TileModel:
    def __init__(self, pred_lags=3):
        if not 2 <= pred_lags <= 5:
            raise ValueError("PRED_LAGS must be 2 to 5")
        self.pred_lags = pred_lags
        self.reset()

    def reset(self):
        lags = self.pred_lags
        self.acc = [[[0] * lags for _ in range(PAIRS)] for _ in range(PAIRS)]

        # newest first, entry i holds n(k-1-i) while symbol k is stepped
        self.noise_history = [[0] * PAIRS for _ in range(lags + UPDATE_DELAY + 1)]
        self.sign_history = [[1] * PAIRS for _ in range(UPDATE_DELAY)]
        self.symbols = 0

        self.err_window = RESET_WINDOW
        self.err_sum = [0] * PAIRS
        self.err_count = 0
        self.err_power = [0] * PAIRS

        self.dec_level = 0
        self.dec_soft = 0

    # coefficients
    def coef(self, q, j, m):
        """Accumulator from input pair j to output pair q at lag m + 2."""
        if m >= self.pred_lags:
            return 0
        return self.acc[q][j][m]

    def coefficient(self, q, j, m):
        return self.coef(q, j, m) >> 7

    def products(self):
        """Products c * n of the next symbol, [q][j][m], units of 2^-11."""
        return [[[self.coefficient(q, j, m) * self.noise_history[m + 1][j]
                  for m in range(self.pred_lags)]
                 for j in range(PAIRS)]
                for q in range(PAIRS)]

    def predict(self):
        """Exact prediction sums of the next symbol, units of 2^-11."""
        return [sum(sum(row) for row in pair) for pair in self.products()]

    # error-power counters
    def write_err_config(self, window):
        self.err_window = window & 7
        self.err_sum = [0] * PAIRS
        self.err_count = 0

    def _count_error(self, residuals):
        for q in range(PAIRS):
            self.err_sum[q] += residuals[q] * residuals[q]
            assert self.err_sum[q] < 1 << ERR_SUM_BITS
        self.err_count += 1
        width = 6 + self.err_window
        if self.err_count < 1 << width:
            return False
        self.err_power = [total >> width for total in self.err_sum]
        self.err_sum = [0] * PAIRS
        self.err_count = 0
        return True

    def read_register(self, address):
        if 0x00 <= address <= 0x03:
            return self.err_power[address]
        if address == 0x04:
            return self.err_window
        if address == 0x05:
            raise NotImplementedError("CTL_SLOT follows the cycle timing, not the symbols")
        if 0x80 <= address <= 0xFF:
            offset = address - 0x80
            return self.coef(offset >> 5, (offset >> 3) & 3, offset & 7) & 0xFFFF
        return 0

    # lms
    def _apply_update(self, shift, adapt, result):
        source = self.symbols - UPDATE_DELAY
        if source < 0 or not adapt:
            return
        if not 0 <= shift <= 15:
            raise ValueError("shift must be 0 to 15")

        signs = self.sign_history[UPDATE_DELAY - 1]
        deltas = [[[0] * self.pred_lags for _ in range(PAIRS)] for _ in range(PAIRS)]
        for q in range(PAIRS):
            for j in range(PAIRS):
                for m in range(self.pred_lags):
                    regressor = self.noise_history[m + UPDATE_DELAY + 1][j]
                    step = signs[q] * ((regressor << 10) >> shift)
                    old = self.acc[q][j][m]
                    new = old + step
                    if new > ACC_MAX:
                        new = ACC_MAX
                        result.acc_sat_high += 1
                    elif new < ACC_MIN:
                        new = ACC_MIN
                        result.acc_sat_low += 1
                    self.acc[q][j][m] = new
                    deltas[q][j][m] = new - old
        result.update_source = source
        result.update = deltas

    def step(self, sample48, shift, adapt, count_error=True):
        """One valid symbol.

        shift and adapt are the control slot value of this symbol, which
        governs the update from the symbol three earlier. count_error=False
        leaves the symbol out of the error-power sums, as when an ERR_CONFIG
        write lands in the cycle it leaves S3.
        """
        xs = unpack_sample(sample48)
        sums = self.predict()
        pairs = [slice_pair(xs[q], sums[q]) for q in range(PAIRS)]

        def column(key):
            return [pair[key] for pair in pairs]

        result = SymbolResult(
            index=self.symbols,
            sample48=sample48 & ((1 << 48) - 1),
            dec_level=pack_fields(column("M"), LEVEL_BITS),
            dec_soft=pack_fields(column("W"), SOFT_BITS),
            x=xs,
            p_sum=sums,
            P=column("P"),
            Y=column("Y"),
            W=column("W"),
            M=column("M"),
            E=column("E"),
            N5=column("N5"),
            n=column("n"),
            noise_sat=column("noise_sat"),
            pairs=pairs,
        )

        # the update from k-3 lands after symbol k has read its coefficients
        self._apply_update(shift, adapt, result)

        self.noise_history = [column("n")] + self.noise_history[:-1]
        self.sign_history = [column("sign")] + self.sign_history[:-1]
        self.symbols += 1

        if count_error:
            result.window_closed = self._count_error(column("E"))

        self.dec_level = result.dec_level
        self.dec_soft = result.dec_soft
        return result
