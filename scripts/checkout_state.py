#!/usr/bin/env python3
"""Commit of the checkout, then every file that differs from it, as git status --porcelain gives them."""

import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout_state():
    """The full commit hash of the checkout in the working folder, and its modified, added or untracked files."""
    commit = git("rev-parse", "--verify", "HEAD").strip()

    # Untracked files are listed one by one rather than as their folder, and
    # build/ stays out because it is ignored.
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line.strip()]
    return commit, changes


def read_state(text):
    """Commit and changes from a stamp, or None for a stamp of the older one-line form."""
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines:
        return None
    commit = lines[0].strip()
    if len(commit) != 40 or any(character not in "0123456789abcdef" for character in commit):
        return None
    return commit, lines[1:]


def main():
    commit, changes = checkout_state()
    print(commit)
    for line in changes:
        print(line)


if __name__ == "__main__":
    main()
