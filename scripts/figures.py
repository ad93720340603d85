import json
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("vec_part", "lampang_vec")
PARTITIONS = ("u_part_nw", "u_part_ne", "u_part_sw", "u_part_se")


class CannotRun(Exception):
    pass


class Verdict:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.4g}"
        print(f"FIGURE {name} {value}", flush=True)

    def at_most(self, name, value, limit, unit=""):
        self.figure(name, value)
        if value > limit:
            self.misses.append(f"{name} {value:.4g}{unit} (at most {limit:g}{unit})")

    def at_least(self, name, value, limit, unit=""):
        self.figure(name, value)
        if value < limit:
            self.misses.append(f"{name} {value:.4g}{unit} (at least {limit:g}{unit})")

    def miss(self, text):
        self.misses.append(text)

    def close(self):
        if self.misses:
            print(f"VERDICT FAIL {self.name}: " + "; ".join(self.misses), flush=True)
            return 1
        print(f"VERDICT PASS {self.name}", flush=True)
        return 0


def run(name, body):
    """Run body(verdict) and exit with the verdict's code; a CannotRun fails the script."""
    verdict = Verdict(name)
    try:
        body(verdict)
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"VERDICT ERROR {name}: {error}", flush=True)
        sys.exit(2)
    sys.exit(verdict.close())


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        shown = path.absolute().relative_to(ROOT) if path.absolute().is_relative_to(ROOT) else path
        raise CannotRun(f"{what} is missing: {shown}")
    return path


def signoff_out(level):
    return ROOT / "build" / "signoff" / level


def report(level, folder=None):
    """The report.json of a level's last whole sign-off run."""
    path = need(pathlib.Path(folder or signoff_out(level)) / "report.json", f"the sign-off report of {level}")
    data = json.loads(path.read_text())
    if data.get("early") or data.get("not_run"):
        raise CannotRun(f"{path} is not of a whole run (left out: {', '.join(data.get('not_run') or ['early'])})")
    return data


def configuration(level):
    """A level's sign-off configuration with its included files merged."""
    path = need(ROOT / "signoff" / f"{level}.toml", f"the sign-off configuration of {level}")
    merged = {}
    data = tomllib.loads(path.read_text())
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in tomllib.loads(need(ROOT / include, "an included limits file").read_text()).items():
            merged[key] = merged.get(key, []) + value if isinstance(value, list) else value
    for key, value in data.items():
        merged[key] = merged.get(key, []) + value if isinstance(value, list) else value
    return merged
