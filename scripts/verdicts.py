"""One line a target, with its figure and limit, and the pending list's rows."""

import os


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


class Verdicts:
    """Prints PASS, FAIL, OPEN (a miss that the pending list names) or INFO lines.

    A pending row whose target passes is itself a failure, so that it is
    removed once the miss is mended.
    """

    def __init__(self, pending="tb/pending"):
        self.failed = 0
        self.passed = 0
        self.pending_path = pending
        try:
            self.pending = pending_keys(pending)
        except OSError as error:
            self.pending = set()
            self.failed += 1
            self._line("FAIL", "pending", f"cannot read {pending} ({error.strerror})")

    def _line(self, word, key, text):
        print(f"{word:5s} {key:34s} {text}")

    def check(self, key, ok, figure, limit=""):
        text = f"{figure}; limit {limit}" if limit else figure
        if ok:
            self.passed += 1
            self._line("PASS", key, text)
            if key in self.pending:
                self.failed += 1
                self._line("FAIL", key, f"the pending row {key} lists nothing that fails")
        elif key in self.pending:
            self._line("OPEN", key, text + f" (listed in {self.pending_path})")
        else:
            self.failed += 1
            self._line("FAIL", key, text)

    def fail(self, key, text):
        self.check(key, False, text)

    def missing(self, key, paths):
        """A target whose inputs are not all there fails and names them."""
        absent = [path for path in paths if not os.path.exists(path)]
        if absent:
            self.fail(key, "missing " + ", ".join(absent))
        return not absent

    def info(self, key, text):
        self._line("INFO", key, text)

    def summary(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0
