# ============================================================================
# check_def.py : DEF and LEF reading for the layout checks
# ============================================================================

import re
import sys


class CheckError(Exception):
    pass


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    return ok


def statements(path, stop):
    """Yields the statements of a file, ended by ';', up to a line equal to stop."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    words = []
    with handle:
        for line in handle:
            if line.strip() == stop:
                if words:
                    yield " ".join(words)
                return
            # Section ends carry no semicolon
            if not words and line.startswith("END "):
                yield line.strip()
                continue
            words.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(words)
                words = []
    raise CheckError(f"{path} ends before '{stop}'")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Sizes and classes of the macros and sites, in um."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\s*\n(.*?)^END \2\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                found = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
                macros[name] = (width, height, found.group(1) if found else "")
    return macros, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = []
        self.die = None
        section = None
        for statement in statements(path, "END COMPONENTS"):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = numbers
            elif words[0] == "ROW":
                self.rows.append(self.row(words, statement))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif section == "components" and words[0] == "-":
                self.components.append(self.component(words, statement))
        if self.units is None or not self.rows or not self.components:
            raise CheckError(f"{path}: no UNITS, ROW or COMPONENTS before END COMPONENTS")

    def row(self, words, statement):
        try:
            site, x, y = words[2], float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
            step_y = float(words[12]) if len(words) > 12 and words[10] == "STEP" else 0.0
        except (IndexError, ValueError):
            raise CheckError(f"{self.path}: row not read: {statement}")
        return site, x, y, count_x, count_y, step_x, step_y

    def component(self, words, statement):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                try:
                    x, y = float(words[index + 2]), float(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    raise CheckError(f"{self.path}: component not read: {statement}")
                return name, master, x / self.units, y / self.units, orient
        return name, master, None, None, None

    def core_box(self, sites):
        """Bounding box of the rows, in um."""
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise CheckError(f"{self.path}: row site {site} not in the LEF")
            width, height = sites[site]
            right = x / self.units + (count_x - 1) * step_x / self.units + width
            top = y / self.units + (count_y - 1) * step_y / self.units + height
            boxes.append((x / self.units, y / self.units, right, top))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def run(main):
    """Runs a check; a file or line that cannot be read fails it."""
    try:
        sys.exit(0 if main() else 1)
    except CheckError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
