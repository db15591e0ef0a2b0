#!/usr/bin/env python3
"""Writes the final revision's design.json, whose sources lie in the patched copy."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("root", help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    design = json.load(open(args.design))
    inside = lambda path: f"{args.root}/{path}"
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc", [])]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [inside(path) for path in design["bench"].get("inc", [])]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
