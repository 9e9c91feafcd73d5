"""The project's own rows of signoff/pending and the figures that they waive."""
import re

SLACKS = {"setup", "hold"}
IN_PS = SLACKS | {"insertion", "skew"}
COUNTS = {"electrical", "drc"}

ROW = re.compile(r"(?P<key>\S+)\s+waives (?P<bounds>.+?): (?P<reason>\S.*)")
BOUND = re.compile(r"(?P<figure>[a-z]+)(?: at (?P<corner>[A-Z]+))? (?P<value>[-+]?\d+(?:\.\d+)?)(?P<unit> ps)?")


def own_rows(path):
    """KEY: (bounds, reason) for every own row, the bounds keyed by
    (figure, corner). A row without a readable bound stops the caller."""
    rows = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#") or ":" in line.split()[0]:
            continue
        where = f"{path}:{number}"
        row = ROW.fullmatch(line)
        if row is None:
            raise SystemExit(f"{where}: own row without a bound, 'KEY  waives FIGURE [at CORNER] VALUE [ps]: reason'")
        bounds = {}
        for text in row["bounds"].split(", "):
            bound = BOUND.fullmatch(text)
            if bound is None:
                raise SystemExit(f"{where}: unreadable bound '{text}'")
            figure = bound["figure"]
            if figure not in IN_PS | COUNTS:
                raise SystemExit(f"{where}: '{figure}' is no figure that a row can waive")
            if (bound["unit"] is not None) != (figure in IN_PS):
                raise SystemExit(f"{where}: '{text}' must give {figure} {'in ps' if figure in IN_PS else 'as a count'}")
            if (figure, bound["corner"]) in bounds:
                raise SystemExit(f"{where}: {figure} is bounded twice")
            bounds[figure, bound["corner"]] = float(bound["value"])
        if row["key"] in rows:
            raise SystemExit(f"{where}: a second row for {row['key']}")
        rows[row["key"]] = (bounds, row["reason"])
    return rows


def describe(figure, corner, value):
    return f"{figure}{f' at {corner}' if corner else ''} {value:g}{' ps' if figure in IN_PS else ''}"


def worse(figure, value, bound):
    """Slack is worse when lower, insertion, skew and counts when higher."""
    return value < bound if figure in SLACKS else value > bound
