#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path


def section(config, name):
    # the lines of one "# name" group of the flow settings, up to the blank line that ends it;
    # comment lines inside a group belong to it (the groups once ended at the first comment, so
    # that the floorplan outline and the ECO settings went unstamped)
    text = Path(config).read_text()
    match = re.search(rf"^# {re.escape(name)}\n(.*?)(?=^\s*\n|\Z)", text, re.M | re.S)
    if not match:
        sys.exit(f"stamp: {config} has no section '{name}'")
    return match.group(1)


def main():
    target = Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        if item.startswith("section:"):
            config, name = item[len("section:"):].split(":", 1)
            digest = hashlib.sha256(section(config, name).encode()).hexdigest()
        elif item.startswith("value:"):
            digest = hashlib.sha256(item.encode()).hexdigest()
        else:
            path = Path(item)
            if not path.is_file():
                sys.exit(f"stamp: {item} is missing")
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {item}\n")
    text = "".join(lines)
    # rewritten only on a change, so that make sees a new date only then
    if not target.exists() or target.read_text() != text:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        print(f"stamp: {target.name} changed")


if __name__ == "__main__":
    main()
