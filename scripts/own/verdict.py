# ============================================================================
# verdict.py : item lines, report file and exit code
# ============================================================================

import os
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class Verdict:
    """One PASS or FAIL line an item, written to OUT/report.txt as well."""

    def __init__(self, name, out_dir):
        self.name = name
        self.out_dir = out_dir
        self.items = []
        self.details = []
        os.makedirs(out_dir, exist_ok=True)

    def item(self, passed, text):
        line = f"{'PASS' if passed else 'FAIL'}  {text}"
        print(line, flush=True)
        self.items.append(line)
        return passed

    def detail(self, text):
        self.details.append(text)

    def need(self, path, what):
        """A missing input is a failed item, never a skip."""
        if path and os.path.isfile(path):
            return True
        self.item(False, f"{what}: {path or '(none given)'} is missing")
        return False

    def path(self, name):
        return os.path.join(self.out_dir, name)

    def finish(self):
        failed = sum(line.startswith("FAIL") for line in self.items)
        if not self.items:
            self.item(False, "no item was measured")
            failed = 1
        summary = f"{self.name}: {'FAIL' if failed else 'PASS'}, {failed} of {len(self.items)} items failed"
        with open(self.path("report.txt"), "w") as report:
            report.write("\n".join(self.items + [""] + self.details + ["", summary]) + "\n")
        print(summary)
        print(f"report: {self.path('report.txt')}")
        sys.exit(1 if failed else 0)


def run(verdict, body):
    """Run a check body; a crash is a failed item."""
    try:
        body(verdict)
    except Exception as error:
        traceback.print_exc()
        verdict.item(False, f"could not run: {type(error).__name__}: {error}")
    verdict.finish()
