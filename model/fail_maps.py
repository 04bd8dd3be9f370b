import math

from model.ra_model import COLUMNS, ROWS

# Clustered defects follow the negative binomial yield model: the defect density
# of a region is drawn from a gamma distribution with clustering factor alpha and
# the defect count is Poisson at that density ("Modeling and Analyzing Yield,
# Burn-In and Reliability for Semiconductor Manufacturing: Overview", section
# 9.1.3, equation 9.3, and "A Defect Model of Reliability", supplementary slides
# on clustering effects, "Defect Density Variation").
ALPHA = 2.0

# Latent reliability defects scale with the yield defects of the same area
# ("A Defect Model of Reliability", "Relationship Between Yield and Reliability
# Defect Densities", where the measured ratio is about 0.01). We use 0.1 so that
# a retest after burn-in adds fails in most regions of a short bench.
LATENT_RATIO = 0.1

SIGNATURES = (
    ("cell", 55),
    ("pair", 12),
    ("block", 8),
    ("row_segment", 8),
    ("row", 4),
    ("column_segment", 9),
    ("column", 4),
)

CLUSTER_SPREAD = 24.0


def poisson(rng, mean):
    count = 0
    while mean > 30.0:
        count += poisson(rng, 30.0)
        mean -= 30.0
    limit = math.exp(-mean)
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def pick_signature(rng, allowed):
    choices = [(name, weight) for name, weight in SIGNATURES if name in allowed]
    total = sum(weight for _, weight in choices)
    draw = rng.random() * total
    for name, weight in choices:
        draw -= weight
        if draw < 0:
            return name
    return choices[-1][0]


def clip(value, limit):
    return max(0, min(limit - 1, int(round(value))))


class Die:
    """One repair region: its drawn defect density, cluster centres and failing cells."""

    def __init__(self, rng, mean_defects, alpha=ALPHA, allowed=None):
        self.rng = rng
        self.allowed = allowed or {name for name, _ in SIGNATURES}
        self.density = rng.gammavariate(alpha, mean_defects / alpha)
        self.centres = [(rng.randrange(ROWS), rng.randrange(COLUMNS)) for _ in range(1 + poisson(rng, 1.0))]
        self.cells = set()
        self.add_defects(poisson(rng, self.density))

    def burn_in(self, ratio=LATENT_RATIO):
        """Add the latent defects that a burn-in turns into fails, and return the new cells."""
        before = set(self.cells)
        self.add_defects(poisson(self.rng, self.density * ratio))
        return self.cells - before

    def add_defects(self, count):
        for _ in range(count):
            self.cells |= self.defect_cells()

    def defect_cells(self):
        rng = self.rng
        centre_row, centre_column = rng.choice(self.centres)
        row = clip(rng.gauss(centre_row, CLUSTER_SPREAD), ROWS)
        column = clip(rng.gauss(centre_column, CLUSTER_SPREAD), COLUMNS)
        kind = pick_signature(rng, self.allowed)

        if kind == "cell":
            return {(row, column)}
        if kind == "pair":
            return {(row, column), (row, column ^ 1)}
        if kind == "block":
            height = rng.randint(2, 3)
            width = rng.randint(2, 3)
            return {(clip(row + i, ROWS), clip(column + j, COLUMNS)) for i in range(height) for j in range(width)}
        if kind == "row_segment":
            length = rng.randint(8, 40)
            return {(row, clip(column + j, COLUMNS)) for j in range(length)}
        if kind == "row":
            return {(row, j) for j in range(COLUMNS)}
        if kind == "column_segment":
            length = rng.randint(4, 12)
            return {(clip(row + i, ROWS), column) for i in range(length)}
        return {(i, column) for i in range(ROWS)}


def cells_to_words(cells):
    """Fail words of a set of cells in address order, as (row, word, data)."""
    words = {}
    for row, column in cells:
        key = (row, column // 32)
        words[key] = words.get(key, 0) | (1 << (column % 32))
    return [(row, word, words[(row, word)]) for row, word in sorted(words)]


def march_passes(words, passes):
    """Repeat the fail words once for every read element of a march test, alternately up and down."""
    stream = []
    for index in range(passes):
        stream += words if index % 2 == 0 else list(reversed(words))
    return stream
