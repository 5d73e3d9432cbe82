# chain 5 listed one flop short
$1 == "chain" {
    target = ($2 == 5)
    if (target) {
        $4 = $4 - 1
        keep = $4
    }
    print
    next
}
target && keep-- <= 0 { next }
{ print }
