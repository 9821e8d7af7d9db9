"""Counts the violations in a report database of the kit's antenna deck.

    python3 tests/antenna_report.py REPORT.lyrdb --name NAME
"""
import argparse
import collections
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    root = ElementTree.parse(args.report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        raise SystemExit(f"antenna report: {args.report} is not a report database")
    rules = [category.findtext("name") for category in categories.iter("category")]
    if not rules:
        raise SystemExit(f"antenna report: {args.report} names no rule, so the deck did not run")
    counts = collections.Counter(item.findtext("category").strip("'") for item in items.iter("item"))
    for rule, count in sorted(counts.items()):
        print(f"antenna: {rule} {count} markers")
    total = sum(counts.values())
    if total:
        print(f"FAIL antenna {args.name}: {total} markers in {len(counts)} rules, listed in {args.report}")
        raise SystemExit(1)
    else:
        print(f"PASS antenna {args.name}: no marker in {len(rules)} rules")


if __name__ == "__main__":
    main()
