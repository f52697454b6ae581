#!/usr/bin/env python3
"""Judge a configuration's own computed goals on a run that judged power alone.

The sign-off's goal check also judges the goals of the included limits (frame cycles, die area), which a run of the
power check alone does not measure, so the idle configurations' goals are judged here from the run's figures. Only
the goals written in the configuration itself, with a value expression, are read.
"""

import argparse
import ast
import json
import operator
import sys
import tomllib

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def evaluate(node, figures):
    if isinstance(node, ast.Expression):
        return evaluate(node.body, figures)
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left, figures), evaluate(node.right, figures))
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return node.value
    if isinstance(node, ast.Name):
        if node.id not in figures:
            raise KeyError(node.id)
        return figures[node.id]
    raise ValueError(f"unsupported term {ast.dump(node)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("report")
    args = parser.parse_args()

    goals = [goal for goal in tomllib.load(open(args.config, "rb")).get("goal", []) if "value" in goal]
    if not goals:
        sys.exit(f"check_goals: {args.config} has no goal with a value")
    figures = json.load(open(args.report))["figures"]
    failed = 0
    for goal in goals:
        try:
            value = evaluate(ast.parse(goal["value"], mode="eval"), figures)
        except KeyError as missing:
            print(f"GOAL FAIL {goal['figure']}: the run has no figure {missing}")
            failed += 1
            continue
        low, high = goal.get("min"), goal.get("max")
        met = (low is None or value >= low) and (high is None or value <= high)
        bound = " and ".join(text for text in (low is not None and f"at least {low}", high is not None and f"at most {high}") if text)
        print(f"GOAL {'PASS' if met else 'FAIL'} {goal['figure']} = {value:.4f}, {bound or 'recorded only'}")
        failed += not met
    print(f"goals of {args.config} on {args.report}: {'PASS' if not failed else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
