#!/usr/bin/env python3
"""Content stamp for make"""
import hashlib
import os
import sys


def main():
    target, words = sys.argv[1], sys.argv[2:]
    lines = []
    for word in words:
        if os.path.isfile(word):
            digest = hashlib.sha256(open(word, "rb").read()).hexdigest()
            lines.append(f"{digest}  {word}")
        elif "=" in word:
            lines.append(f"value  {word}")
        else:
            lines.append(f"missing  {word}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(target) and open(target).read() == text:
        return 0
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target + ".tmp", "w") as out:
        out.write(text)
    os.replace(target + ".tmp", target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
