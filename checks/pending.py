# ---------------------------------------------------------------------------
# pending.py    Pending list and verdicts of the checks
# ---------------------------------------------------------------------------

import pathlib


def read_pending(path):
    """Keys of signoff/pending, the first word of each row."""
    keys = set()
    path = pathlib.Path(path)
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


class Verdicts:
    """PASS, OPEN (missed but listed as pending) or FAIL for each key."""

    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.failed = 0
        self.lines = []

    def judge(self, key, meets, text):
        if meets:
            word = "PASS"
        elif key in self.pending:
            word = "OPEN"
            self.used.add(key)
            text += ", listed as pending"
        else:
            word = "FAIL"
            self.failed += 1
        self.line(word, key, text)

    def fail(self, key, text):
        self.failed += 1
        self.used.add(key)
        self.line("FAIL", key, text)

    def line(self, word, key, text):
        line = f"{word:<5} {key:<32} {text}"
        self.lines.append(line)
        print(line)

    def stale(self, prefixes):
        """A pending row of these checks under which nothing fails must go."""
        for key in sorted(self.pending):
            if key.startswith(prefixes) and key not in self.used:
                self.fail(key, "listed as pending but nothing fails under it")
