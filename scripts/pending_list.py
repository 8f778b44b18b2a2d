"""The pending list (signoff/pending): one open item a row, its key, a space and its reason."""


def read_pending(path):
    """Rows of the pending list as {key: reason}; blank lines and lines starting with # are skipped."""
    rows = {}
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows
