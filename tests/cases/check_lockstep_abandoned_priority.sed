s/^\( *\)abandoned_held <= abandoned & ~(\(.*\));$/\1abandoned_held <= abandon_recorded | (abandoned_held \& ~(\2));/
