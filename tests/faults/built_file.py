# ==============================================================================
# built_file.py    Rewrite of a built file in a project copy
# ==============================================================================

import os
import sys


def rewrite(path, change):
    """Passes the text of PATH through CHANGE and stores the result under PATH."""
    with open(path) as stream:
        text = stream.read()
    text = change(text)

    # A copied build can share its files with the original through hard links,
    # so the new text goes to a new file that then takes the old one's name.
    fresh = path + ".fault"
    with open(fresh, "w") as stream:
        stream.write(text)
    os.replace(fresh, path)


def fail(message):
    sys.exit(f"fault not planted: {message}")
