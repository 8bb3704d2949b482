"""Pass and fail lines of the project's own checks, with the open items of signoff/pending."""

import fnmatch
import os
import sys
import traceback

PENDING_FILE = "signoff/pending"


def read_pending(path):
    """Rows of the pending list: key, then the reason."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            rows[key] = reason.strip()
    return rows


class Report:
    """Items are named PREFIX/ITEM. A failed item whose key the pending list
    holds is printed as pending and does not fail the check. A row of this
    prefix under which nothing failed fails, so that it is removed."""

    def __init__(self, prefix, pending_path=PENDING_FILE, use_pending=True):
        self.prefix = prefix
        self.pending = read_pending(pending_path) if use_pending else {}
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.failed_keys = set()
        self.seen_keys = set()

    def _pending_row(self, key):
        for row in self.pending:
            if fnmatch.fnmatchcase(key, row):
                return row
        return None

    def item(self, name, ok, detail=""):
        key = f"{self.prefix}/{name}"
        self.seen_keys.add(key)
        if ok:
            self.passed += 1
            print(f"pass  {key}  {detail}".rstrip())
            return True
        row = self._pending_row(key)
        if row is not None:
            self.open += 1
            self.failed_keys.add(key)
            print(f"open  {key}  {detail}  (pending: {self.pending[row]})".rstrip())
            return False
        self.failed += 1
        self.failed_keys.add(key)
        print(f"FAIL  {key}  {detail}".rstrip())
        return False

    def note(self, text):
        print(f"note  {text}")

    def finish(self):
        for row, reason in self.pending.items():
            if not row.startswith(self.prefix + "/"):
                continue
            matched = [k for k in self.seen_keys if fnmatch.fnmatchcase(k, row)]
            if matched and not any(fnmatch.fnmatchcase(k, row) for k in self.failed_keys):
                self.item(f"pending/{row[len(self.prefix) + 1:]}", False,
                          "this pending row covers nothing that fails: remove it")
        summary = f"{self.passed} passed, {self.failed} failed"
        if self.open:
            summary += f", {self.open} open (pending)"
        print(summary)
        return 1 if self.failed else 0


def run(prefix, body):
    """Runs a check; one that cannot run fails."""
    try:
        status = body()
    except Exception as error:  # any fault of reading or parsing is a failure
        if os.environ.get("TRC_CHECK_TRACE"):
            traceback.print_exc()
        print(f"FAIL  {prefix}/run  the check could not run: {error}")
        print("0 passed, 1 failed")
        status = 1
    sys.exit(status)
