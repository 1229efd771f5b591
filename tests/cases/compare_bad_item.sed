# The text of the functional hold item at SS loses its slack.
/"name": "hold\/func\/SS"/,/"text"/s/"text": "[-0-9.e]* ns/"text": "ns/
